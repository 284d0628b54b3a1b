# Top settings for detailed routing

# The clock trunk is routed at the normal width. Its double-width rule holds
# through global routing, which keeps the tracks beside it free, but ASAP7's
# M4 and M5 take rectangles only: after 11 iterations the router had left 39
# of its 43 violations on the trunk's double-width bends and via ends.
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        $net setNonDefaultRule NULL
    }
}
