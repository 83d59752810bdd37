// Gateway constants
package gw_pkg;

  // Sizing
  localparam int ROUTE_GROUPS = 8;
  localparam int SRAM_COUNT = ROUTE_GROUPS + 4;
  localparam int LOCATORS = 16;

  // Punt reasons
  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_FRAMING = 4'd1;
  localparam logic [3:0] REASON_NOT_IPV6 = 4'd2;
  localparam logic [3:0] REASON_BAD_IPV6 = 4'd3;
  localparam logic [3:0] REASON_NOT_SRV6 = 4'd4;
  localparam logic [3:0] REASON_BAD_SRH = 4'd5;
  localparam logic [3:0] REASON_BAD_INNER = 4'd6;
  localparam logic [3:0] REASON_IPV4_OPTIONS = 4'd7;
  localparam logic [3:0] REASON_WINDOW = 4'd8;
  localparam logic [3:0] REASON_NO_LOCATOR = 4'd9;
  localparam logic [3:0] REASON_NO_SID = 4'd10;
  localparam logic [3:0] REASON_SL_NONZERO = 4'd11;
  localparam logic [3:0] REASON_FAMILY = 4'd12;
  localparam logic [3:0] REASON_NO_ROUTE = 4'd13;
  localparam logic [3:0] REASON_NO_ADJ = 4'd14;

  // Table targets
  localparam logic [3:0] TARGET_SID0 = 4'd0;
  localparam logic [3:0] TARGET_SID1 = 4'd1;
  localparam logic [3:0] TARGET_ROUTE0 = 4'd2;
  localparam logic [3:0] TARGET_ADJACENCY = 4'd11;
  localparam logic [3:0] TARGET_LOCATOR = 4'd12;
  localparam logic [3:0] TARGET_CONFIG = 4'd13;

  // SID behaviours
  localparam logic [1:0] BEHAVIOUR_DT4 = 2'd1;
  localparam logic [1:0] BEHAVIOUR_DT6 = 2'd2;

  // Fail bit positions
  localparam int FAIL_SID0 = 0;
  localparam int FAIL_SID1 = 1;
  localparam int FAIL_ROUTE0 = 2;
  localparam int FAIL_ADJACENCY0 = ROUTE_GROUPS + 2;
  localparam int FAIL_ADJACENCY1 = ROUTE_GROUPS + 3;

endpackage
