module scan_flush #(
  parameter int CHAINS = 4,
  parameter int EXTRA_BITS = 256,
  parameter int MAX_LENGTH = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int chains;
  int longest;
  int total;
  int failures;

  initial begin
    scan_in = '0;

    // chain lengths and polarity traced from the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("chain count %0d given, %0d scan inputs", chains, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1
          || lengths[chain] > MAX_LENGTH) begin
        $error("no usable length for chain %0d", chain);
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    total = longest + EXTRA_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[total];
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // bit n enters before rising edge n + 1 and leaves after rising edge n + length
    for (int step = 0; step < total; step++) begin
      if (step > 0) begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= lengths[chain]) begin
          logic expected;
          expected = pattern[chain][step - lengths[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][step];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, lengths[chain], compared[chain],
        mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
