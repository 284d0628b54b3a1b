// Lane count and case folder of the top under test (KSW_TOP8: ksw_top8)
`ifdef KSW_TOP8
localparam int NUM_LANES = 8;
localparam string CASE_FOLDER = "top8/";
`else
localparam int NUM_LANES = 6;
localparam string CASE_FOLDER = "";
`endif
