// Shared constants of the receiver.
package dar_pkg;

  // SIZING
  localparam int TAPS = 3;                   // correlator taps per lane, 3 to 5
  localparam int SUM_BITS = 18;

  // SLOT STATES
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_STAGED = 2'd1;
  localparam logic [1:0] SLOT_LIVE = 2'd2;

  // RECORD WRITE KINDS
  localparam logic [1:0] WR_ARRIVAL = 2'd0;
  localparam logic [1:0] WR_HANDOFF = 2'd1;
  localparam logic [1:0] WR_HOST = 2'd2;
  localparam logic [1:0] WR_ACTIVATE = 2'd3;

  // DESPREADER CONSTANTS
  localparam logic [24:0] CODE_NOMINAL = 25'h0F00000;
  localparam logic [24:0] CODE_RATE_MIN = 25'h0800000;
  localparam logic [24:0] CODE_RATE_MAX = 25'h1000000;
  localparam logic [31:0] PREAMBLE = 32'h52E6B438;

  // CARRIER TABLE
  localparam logic signed [7:0] COS_TABLE [32] = '{
    8'sd127, 8'sd125, 8'sd117, 8'sd106, 8'sd90, 8'sd71, 8'sd49, 8'sd25,
    8'sd0, -8'sd25, -8'sd49, -8'sd71, -8'sd90, -8'sd106, -8'sd117, -8'sd125,
    -8'sd127, -8'sd125, -8'sd117, -8'sd106, -8'sd90, -8'sd71, -8'sd49, -8'sd25,
    8'sd0, 8'sd25, 8'sd49, 8'sd71, 8'sd90, 8'sd106, 8'sd117, 8'sd125
  };
  localparam logic signed [7:0] SIN_TABLE [32] = '{
    8'sd0, 8'sd25, 8'sd49, 8'sd71, 8'sd90, 8'sd106, 8'sd117, 8'sd125,
    8'sd127, 8'sd125, 8'sd117, 8'sd106, 8'sd90, 8'sd71, 8'sd49, 8'sd25,
    8'sd0, -8'sd25, -8'sd49, -8'sd71, -8'sd90, -8'sd106, -8'sd117, -8'sd125,
    -8'sd127, -8'sd125, -8'sd117, -8'sd106, -8'sd90, -8'sd71, -8'sd49, -8'sd25
  };

endpackage
