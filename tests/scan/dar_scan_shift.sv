// Scan shift driver and checker for a set of chains on one shift clock.
`timescale 1ns/1ps
module dar_scan_shift #(
  parameter int CHAINS = 2
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime PERIOD = 40ns;        // 25 MHz shift clock
  localparam realtime DRIVE_AT = 10ns;      // after the rising edge
  localparam realtime SAMPLE_AT = 30ns;
  localparam int SQUARE_CYCLES = 256;       // 0011 pattern past the longest chain
  localparam int RANDOM_CYCLES = 1024;      // random bits past twice the longest chain
  localparam int REPORT_LIMIT = 5;          // mismatches printed per chain

  int expected [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  bit inverted [CHAINS];
  bit [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];
  int errors;

  initial scan_in = '0;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // One shift cycle: drive the inputs after the rising edge, sample the outputs before the next one.
  task automatic shift(input bit [CHAINS-1:0] bits);
    @(posedge clk);
    #(DRIVE_AT);
    scan_in = bits;
    #(SAMPLE_AT - DRIVE_AT);
    driven.push_back(bits);
    seen.push_back(scan_out);
  endtask

  initial begin
    int longest;
    int flush;
    int marker_cycle;
    int cycle;
    bit [CHAINS-1:0] bits;

    // EXPECTED LENGTHS
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), expected[c]) || expected[c] < 1) begin
        errors++;
        $error("no length given for chain %0d (+chain%0d=N)", c, c);
      end else if (expected[c] > longest) begin
        longest = expected[c];
      end
    end
    if (errors != 0) begin
      $error("dar_scan_shift: FAIL, chain lengths missing");
      $finish;
    end

    // FLUSH AND MARKER
    // Zeros fill every chain from its unknown start, then a single one in each chain measures its length.
    // The margin lets a chain a quarter longer than its file says still be measured.
    flush = longest + longest / 4 + 64;
    repeat (flush) shift('0);
    marker_cycle = driven.size();
    shift('1);
    repeat (flush) shift('0);

    // PATTERNS
    // The 0011 pattern starts at a different phase in each chain, and the random bits differ per chain,
    // so that two crossed chains of equal length are told apart.
    for (int i = 0; i < longest + SQUARE_CYCLES; i++) begin
      for (int c = 0; c < CHAINS; c++) bits[c] = ((i + c) % 4) >= 2;
      shift(bits);
    end
    for (int i = 0; i < 2 * longest + RANDOM_CYCLES; i++) begin
      for (int c = 0; c < CHAINS; c++) bits[c] = $urandom_range(1);
      shift(bits);
    end

    // MEASURED LENGTHS
    for (int c = 0; c < CHAINS; c++) begin
      measured[c] = 0;
      for (cycle = marker_cycle + 1; cycle < marker_cycle + flush + 1 && cycle < seen.size(); cycle++) begin
        if (seen[cycle][c] !== seen[marker_cycle][c]) begin
          if (seen[cycle][c] === 1'b1 && seen[marker_cycle][c] === 1'b0) begin
            measured[c] = cycle - marker_cycle;
          end else if (seen[cycle][c] === 1'b0 && seen[marker_cycle][c] === 1'b1) begin
            measured[c] = cycle - marker_cycle;
            inverted[c] = 1'b1;
          end
          break;
        end
      end
    end

    // COMPARISON
    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] == 0) begin
        errors++;
        $error("chain %0d: the marker never came out (output %b before it, %b after %0d cycles)",
               c, seen[marker_cycle][c], seen[marker_cycle + flush][c], flush);
        continue;
      end
      if (inverted[c]) begin
        errors++;
        $error("chain %0d: output is inverted", c);
      end
      if (measured[c] != expected[c]) begin
        errors++;
        $error("chain %0d: measured length %0d, expected %0d", c, measured[c], expected[c]);
      end
      for (cycle = measured[c]; cycle < seen.size(); cycle++) begin
        if (seen[cycle][c] !== driven[cycle - measured[c]][c]) begin
          mismatches[c]++;
          if (mismatches[c] <= REPORT_LIMIT) begin
            $error("chain %0d: cycle %0d shifted out %b, shifted in %b at cycle %0d", c, cycle,
                   seen[cycle][c], driven[cycle - measured[c]][c], cycle - measured[c]);
          end
        end
      end
      if (mismatches[c] != 0) errors++;
      $display("chain %0d: length %0d (expected %0d), %0d bits compared, %0d mismatches", c, measured[c],
               expected[c], seen.size() - measured[c], mismatches[c]);
    end

    if (errors == 0) begin
      $display("dar_scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, seen.size());
    end else begin
      $error("dar_scan_shift: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
