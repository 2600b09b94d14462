// Scan shift testbench of the partition netlist: two chains from scan_in to scan_out.
`timescale 1ns/1ps
module dar_part_scan_tb;

  logic clk;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  // Every functional input is held at 0, and the reset stays released for the whole shift.
  dar_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .bc_valid      (1'b0),
    .bc_addr       (10'd0),
    .bc_data       (32'd0),
    .lane_en       (2'b00),
    .rec_live      (16'd0),
    .rec_wr_valid  (1'b0),
    .rec_wr_kind   (2'd0),
    .rec_wr_slot   (4'd0),
    .rec_wr_word   (3'd0),
    .rec_wr_data   (64'd0),
    .rec_rd_valid  (1'b0),
    .rec_req_valid (1'b0),
    .rec_req_kind  (1'b0),
    .rec_req_link  (7'd0),
    .rec_host_done (),
    .rec_host_err  (),
    .rec_rd_data   (),
    .rec_rep_valid (),
    .rec_rep_slot  (),
    .rec_rep_link  (),
    .rec_rep_state (),
    .pq_valid      (),
    .pq_data       (),
    .pq_ready      (1'b0),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dar_scan_shift #(.CHAINS(2)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
