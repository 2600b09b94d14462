// Slot allocator, user directory and APB register block.
module dar_ctrl (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 prst_n,

  // APB
  input  logic                 psel,
  input  logic                 penable,
  input  logic                 pwrite,
  input  logic [11:2]          paddr,
  input  logic [31:0]          pwdata,
  output logic [31:0]          prdata,
  output logic                 pready,
  output logic                 pslverr,
  output logic                 irq,

  // DETECTOR
  input  logic                 arr_valid,
  input  logic [27:0]          arr_header,     // code index and spreading select zero
  output logic                 det_enable,
  output logic [13:0]          det_threshold,
  output logic [9:0]           det_holdoff,

  // EVENTS
  input  logic                 frame_slip,
  input  logic                 queue_drop,

  // PARTITIONS
  output logic [3:0][1:0]      lane_en,
  output logic [3:0][15:0]     rec_live,
  output logic [3:0]           rec_wr_valid,
  output logic [3:0][1:0]      rec_wr_kind,
  output logic [3:0][3:0]      rec_wr_slot,
  output logic [3:0][2:0]      rec_wr_word,
  output logic [3:0][63:0]     rec_wr_data,
  output logic [3:0]           rec_rd_valid,
  output logic [3:0]           rec_req_valid,
  output logic [3:0]           rec_req_kind,
  output logic [3:0][6:0]      rec_req_link,
  input  logic [3:0]           rec_host_done,
  input  logic [3:0][63:0]     rec_rd_data,
  input  logic [3:0]           rec_rep_valid,
  input  logic [3:0][3:0]      rec_rep_slot,
  input  logic [3:0][6:0]      rec_rep_link,
  input  logic [3:0][127:0]    rec_rep_state
);
endmodule
