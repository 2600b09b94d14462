// Despreader lane datapath on the gated lane clock: ring read, carrier mix, code generator and correlators.
module dar_lane
  import dar_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // BLOCK START LOAD
  input  logic                          ld,
  input  logic                          ld_par,
  input  logic [31:0]                   ld_phase,
  input  logic [31:0]                   ld_prate,
  input  logic [7:0]                    ld_time,
  input  logic [2:0]                    ld_sub,
  input  logic [5:0]                    ld_code,
  input  logic [2:0]                    ld_sel,
  input  logic [24:0]                   ld_crate,
  input  logic [23:0]                   ld_frac,
  input  logic [9:0]                    ld_g1,
  input  logic [9:0]                    ld_g2,
  input  logic [9:0]                    ld_chips,
  input  logic                          ld_prev,
  input  logic [7:0]                    ld_symbols,
  input  logic                          ld_partial,
  input  logic [2:0]                    ld_rec,
  input  logic [31:0]                   ld_icar,
  input  logic [31:0]                   ld_icode,

  // SAMPLE CONTROL
  input  logic                          adv,          // code and carrier stage holds a served sample
  input  logic                          adv_par,
  input  logic                          acc,          // correlator stage holds a served sample
  input  logic                          acc_par,
  input  logic                          acc_first,
  input  logic [2*SUM_BITS*TAPS-1:0]    acc_init,

  // RING READ PORT
  output logic                          ring_ren,
  output logic [9:0]                    ring_raddr,
  input  logic [31:0]                   ring_rdata,

  // STATE AFTER THE CURRENT SAMPLE
  output logic [31:0]                   nx_phase,
  output logic [7:0]                    nx_time,
  output logic [23:0]                   nx_frac,
  output logic [9:0]                    nx_g1,
  output logic [9:0]                    nx_g2,
  output logic [9:0]                    nx_chips,
  output logic                          nx_prev,
  output logic [7:0]                    nx_symbols,
  output logic                          nx_partial,
  output logic [2*SUM_BITS*TAPS-1:0]    sums,
  output logic                          acc_end,      // symbol end at the correlator stage

  // DUMPS BY BLOCK PARITY
  output logic [1:0][6*SUM_BITS-1:0]    dump_sums,    // late, prompt, early
  output logic [1:0][2:0]               dump_rec,
  output logic [1:0][7:0]               dump_symbols,
  output logic [1:0]                    dump_partial,
  output logic [1:0][31:0]              dump_icar,
  output logic [1:0][31:0]              dump_icode
);

  localparam int TAPW = 2 * SUM_BITS;
  localparam int SUMW = TAPW * TAPS;
  localparam int PTAP = (TAPS - 1) / 2;

  // WORKING STATE
  logic [31:0] phase_q;
  logic [31:0] prate_q;
  logic [7:0]  time_q;
  logic [1:0]  pair_q;
  logic        upper_q;                     // odd sub-band of the pair
  logic [5:0]  code_q;
  logic [9:0]  last_q;                      // SF - 1
  logic [24:0] crate_q;
  logic [23:0] frac_q;
  logic [9:0]  g1_q;
  logic [9:0]  g2_q;
  logic [9:0]  chips_q;
  logic        prev_q;
  logic [7:0]  symbols_q;
  logic        partial_q;

  // CODE STEP
  logic        chip_cur;
  logic        chip_next;
  logic [24:0] frac_sum;
  logic        carry;
  logic        sym_end;

  assign chip_cur = g1_q[9] ^ g2_q[9];
  assign chip_next = g1_q[8] ^ g2_q[8];
  assign frac_sum = {1'b0, frac_q} + crate_q;
  assign carry = frac_sum[24];
  assign sym_end = adv && carry && (chips_q == last_q);

  always_comb begin
    nx_phase = phase_q;
    nx_time = time_q;
    nx_frac = frac_q;
    nx_g1 = g1_q;
    nx_g2 = g2_q;
    nx_chips = chips_q;
    nx_prev = prev_q;
    nx_symbols = symbols_q;
    nx_partial = partial_q;
    if (adv) begin
      nx_phase = phase_q + prate_q;
      nx_time = time_q + 8'd1;
      nx_frac = frac_sum[23:0];
      if (carry) begin
        nx_prev = chip_cur;
        if (chips_q == last_q) begin
          nx_g1 = 10'h3FF;
          nx_g2 = {code_q, 4'hF};
          nx_chips = 10'd0;
          nx_symbols = symbols_q + 8'd1;
          nx_partial = 1'b0;
        end else begin
          nx_g1 = {g1_q[8:0], g1_q[2] ^ g1_q[9]};
          nx_g2 = {g2_q[8:0], g2_q[1] ^ g2_q[2] ^ g2_q[5] ^ g2_q[7] ^ g2_q[8] ^ g2_q[9]};
          nx_chips = chips_q + 10'd1;
        end
      end
    end
  end

  // SPREADING FACTOR LIMIT
  logic [9:0] ld_last;

  always_comb begin
    case (ld_sel)
      3'd0:    ld_last = 10'd63;
      3'd1:    ld_last = 10'd127;
      3'd2:    ld_last = 10'd255;
      3'd3:    ld_last = 10'd511;
      default: ld_last = 10'd1023;
    endcase
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (ld) begin
      phase_q <= ld_phase;
      prate_q <= ld_prate;
      time_q <= ld_time;
      pair_q <= ld_sub[2:1];
      upper_q <= ld_sub[0];
      code_q <= ld_code;
      last_q <= ld_last;
      crate_q <= ld_crate;
      frac_q <= ld_frac;
      g1_q <= ld_g1;
      g2_q <= ld_g2;
      chips_q <= ld_chips;
      prev_q <= ld_prev;
      symbols_q <= ld_symbols;
      partial_q <= ld_partial;
    end else begin
      phase_q <= nx_phase;
      time_q <= nx_time;
      frac_q <= nx_frac;
      g1_q <= nx_g1;
      g2_q <= nx_g2;
      chips_q <= nx_chips;
      prev_q <= nx_prev;
      symbols_q <= nx_symbols;
      partial_q <= nx_partial;
    end
  end

  // BLOCK CONTEXT BY PARITY
  always_ff @(posedge clk) begin
    if (ld) begin
      dump_rec[ld_par] <= ld_rec;
      dump_icar[ld_par] <= ld_icar;
      dump_icode[ld_par] <= ld_icode;
    end
    if (sym_end) begin
      dump_symbols[adv_par] <= symbols_q;
      dump_partial[adv_par] <= partial_q;
    end
  end

  // TAP CHIPS
  logic [TAPS-1:0] tap_chip;

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    localparam int D = PTAP - j;
    if (D == 0) begin : g_on
      assign tap_chip[j] = chip_cur;
    end else if (D == 1) begin : g_early
      assign tap_chip[j] = frac_q[23] ? chip_next : chip_cur;
    end else if (D == 2) begin : g_early2
      assign tap_chip[j] = chip_next;
    end else if (D == -1) begin : g_late
      assign tap_chip[j] = frac_q[23] ? chip_cur : prev_q;
    end else begin : g_late2
      assign tap_chip[j] = prev_q;
    end
  end

  // RING READ
  assign ring_ren = adv;
  assign ring_raddr = {time_q, pair_q};

  logic [31:0] word_q;

  always_ff @(posedge clk) begin
    word_q <= ring_rdata;
  end

  // PIPELINE DELAYS
  logic [4:0]      angle_d1;
  logic [4:0]      angle_d2;
  logic            upper_d1;
  logic            upper_d2;
  logic [TAPS-1:0] chip_d [5];
  logic [4:0]      end_d;

  always_ff @(posedge clk) begin
    angle_d1 <= phase_q[31:27];
    angle_d2 <= angle_d1;
    upper_d1 <= upper_q;
    upper_d2 <= upper_d1;
    chip_d[0] <= tap_chip;
    for (int s = 1; s < 5; s++) begin
      chip_d[s] <= chip_d[s-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_d <= '0;
    end else begin
      end_d <= {end_d[3:0], sym_end};
    end
  end

  // MIX OPERANDS
  logic signed [7:0] x_i;
  logic signed [7:0] x_q;
  logic signed [7:0] cos_q;
  logic signed [7:0] sin_q;

  always_ff @(posedge clk) begin
    x_i <= upper_d2 ? word_q[23:16] : word_q[7:0];
    x_q <= upper_d2 ? word_q[31:24] : word_q[15:8];
    cos_q <= COS_TABLE[angle_d2];
    sin_q <= SIN_TABLE[angle_d2];
  end

  // MIX PRODUCTS
  logic signed [15:0] p_ic;
  logic signed [15:0] p_qs;
  logic signed [15:0] p_qc;
  logic signed [15:0] p_is;

  always_ff @(posedge clk) begin
    p_ic <= x_i * cos_q;
    p_qs <= x_q * sin_q;
    p_qc <= x_q * cos_q;
    p_is <= x_i * sin_q;
  end

  // MIX SUMS
  logic signed [16:0] s_i;
  logic signed [16:0] s_q;
  logic signed [7:0]  m_i;
  logic signed [7:0]  m_q;

  assign s_i = 17'(p_ic) + 17'(p_qs);
  assign s_q = 17'(p_qc) - 17'(p_is);

  always_ff @(posedge clk) begin
    m_i <= 8'(s_i >>> 8);
    m_q <= 8'(s_q >>> 8);
  end

  // CORRELATORS
  logic [SUMW-1:0] sums_q;
  logic [SUMW-1:0] sums_n;
  logic [SUMW-1:0] sums_base;
  logic [SUM_BITS-1:0] add_i;
  logic [SUM_BITS-1:0] add_q;
  logic [SUM_BITS-1:0] neg_i;
  logic [SUM_BITS-1:0] neg_q;

  assign sums_base = acc_first ? acc_init : sums_q;
  assign add_i = SUM_BITS'(m_i);
  assign add_q = SUM_BITS'(m_q);
  assign neg_i = -add_i;
  assign neg_q = -add_q;

  for (genvar j = 0; j < TAPS; j++) begin : g_corr
    assign sums_n[TAPW*j +: SUM_BITS] = sums_base[TAPW*j +: SUM_BITS]
                                        + (chip_d[4][j] ? neg_i : add_i);
    assign sums_n[TAPW*j+SUM_BITS +: SUM_BITS] = sums_base[TAPW*j+SUM_BITS +: SUM_BITS]
                                                 + (chip_d[4][j] ? neg_q : add_q);
  end

  assign acc_end = end_d[4];

  always_ff @(posedge clk) begin
    if (acc) begin
      sums_q <= acc_end ? '0 : sums_n;
    end
    if (acc && acc_end) begin
      dump_sums[acc_par] <= sums_n[TAPW*(PTAP-1) +: 3*TAPW];
    end
  end

  assign sums = sums_q;

endmodule
