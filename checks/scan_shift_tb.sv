// Scan shift through every chain of a netlist, against the chain lengths traced in the same netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef CLUSTER
  localparam int CHAINS = 22;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 64;
  localparam int SETTLE = 16;
  localparam int LONGEST_ALLOWED = 100000;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Device
  // Inputs other than clocks, resets and scan are left open, which is 0 in two states.
`ifdef CLUSTER
  pec_cluster dut (
    .clk       (clk),
    .cfg_clk   (clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  pec_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // 25 MHz shift clock, both domains edge-aligned
  always #20 clk = ~clk;

  // Pattern: alternating bits, then walking ones, then a pseudo-random stream
  function automatic bit pattern(int chain, int cycle);
    int unsigned mixed;
    if (cycle < MARGIN) begin
      return bit'((cycle + chain) % 2);
    end
    if (cycle < 5 * MARGIN) begin
      return (cycle - MARGIN) % (7 + chain % 5) == 0;
    end
    mixed = (cycle * 32'd2654435761) ^ (chain * 32'd40503 + 32'd12345);
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'd2246822519;
    return mixed[13];
  endfunction

  // Chain table: chain, traced length, inversion, status
  int  length     [CHAINS];
  int  inverted   [CHAINS];
  bit  stitched   [CHAINS];
  int  longest = 0;

  initial begin
    string table_file;
    string status;
    string result;
    int    file;
    int    chain;
    int    traced;
    int    inversion;
    int    cycles;
    int    failures;
    bit [CHAINS-1:0] in_bits  [];
    bit [CHAINS-1:0] out_bits [];

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    file = $fopen(table_file, "r");
    if (file == 0) $fatal(1, "SCAN SHIFT FAIL: cannot read %s", table_file);
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
      stitched[k] = 0;
    end
    while ($fscanf(file, "%d %d %d %s", chain, traced, inversion, status) == 4) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "SCAN SHIFT FAIL: chain %0d in %s", chain, table_file);
      length[chain] = traced;
      inverted[chain] = inversion;
      stitched[chain] = status == "stitched";
      if (traced > longest) longest = traced;
    end
    $fclose(file);
    if (longest > LONGEST_ALLOWED) $fatal(1, "SCAN SHIFT FAIL: traced chain of %0d", longest);

    // Shift
    // The reset synchronizers hold their domains in reset for the first few edges, so the
    // pattern starts once they have settled. scan_in changes on the falling edge, and scan_out
    // is read just before it, so the bit shifted in at cycle n leaves a chain of L flip-flops
    // at cycle n + L.
    cycles = 2 * longest + 2 * MARGIN + 5 * MARGIN;
    in_bits = new[cycles];
    out_bits = new[cycles];
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) in_bits[n][k] = pattern(k, n);
    end
    repeat (SETTLE) @(negedge clk);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      out_bits[n] = scan_out;
      scan_in = in_bits[n];
    end

    // Judge
    // The delay found is the smallest at which the rest of the output matches the input.
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      automatic int delay = -1;
      for (int d = 0; d <= longest + MARGIN && delay < 0; d++) begin
        automatic bit same = 1;
        for (int n = d; n < cycles && same; n++) begin
          same = out_bits[n][k] == (in_bits[n - d][k] ^ bit'(inverted[k]));
        end
        if (same) delay = d;
      end
      result = delay < 0 ? "the pattern never came out" : $sformatf("out after %0d cycles", delay);
      if (!stitched[k]) begin
        $display("chain %2d: not stitched in the netlist, %s: FAIL", k, result);
        failures++;
      end else if (delay != length[k]) begin
        $display("chain %2d: %0d flip-flops, %s: FAIL", k, length[k], result);
        failures++;
      end else begin
        $display("chain %2d: %0d flip-flops, %s: pass", k, length[k], result);
      end
    end

    if (failures) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains, longest %0d, %0d cycles shifted", CHAINS, longest, cycles);
    $finish;
  end

endmodule
