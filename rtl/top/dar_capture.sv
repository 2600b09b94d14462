// Sample input registers and the eight-beat FIFO from smp_clk into the core clock.
module dar_capture (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_frame,
  input  logic [31:0] smp_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        beat_valid,
  output logic        beat_frame,
  output logic [31:0] beat_data
);

  logic [32:0] in_beat;
  logic [32:0] store [8];
  logic        read_alive;
  logic        write_armed;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [3:0]  write_bin_next;
  logic [3:0]  read_bin;
  logic [3:0]  read_gray;
  logic [3:0]  read_bin_next;
  logic [3:0]  read_gray_sync;       // smp_clk domain
  logic [3:0]  write_gray_sync;      // clk domain
  logic        full;
  logic        empty;
  logic        write_en;

  // INPUT REGISTERS
  always_ff @(posedge smp_clk) begin
    in_beat <= {smp_frame, smp_data};
  end

  // READ SIDE OUT OF RESET
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  dar_sync u_sync_alive (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_alive),
    .q     (write_armed)
  );

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 4; i++) begin : g_ptr_sync
    dar_sync u_sync_read (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );

    dar_sync u_sync_write (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  // WRITE SIDE
  // A beat that finds the FIFO full is dropped. The read side takes one beat per core cycle, twice the write rate, so this needs a stopped core clock.
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_en = write_armed && !full;
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_en) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (write_en) begin
      store[write_bin[2:0]] <= in_beat;
    end
  end

  // READ SIDE
  assign empty = (read_gray == write_gray_sync);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= !empty;
      if (!empty) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!empty) begin
      {beat_frame, beat_data} <= store[read_bin[2:0]];
    end
  end

endmodule
