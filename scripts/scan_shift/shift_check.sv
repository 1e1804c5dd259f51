// Shifts a pseudo-random pattern through every chain and measures each chain's length.
`default_nettype none

module shift_check #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  output logic [31:0]       noise,    // for the functional inputs, which shift must ignore
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int HALF_PERIOD = 20;  // ns, 40 ns shift clock
  localparam int WINDOW = 64;       // fewest compared bits for a measured length

  int expected [CHAINS];
  int cycles;
  bit sent [];
  bit seen [];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Bits at scan_out that differ from scan_in delayed by length cycles.
  function automatic int mismatches(input int chain, input int length, input bit first_only);
    int count;
    count = 0;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (seen[chain * cycles + cycle] != sent[chain * cycles + cycle - length]) begin
        count++;
        if (first_only) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    logic [31:0] noise_state;
    int longest;
    int measured;
    int misses;
    int failures;

    clk = 1'b0;
    scan_in = '0;
    noise = '0;

    // EXPECTED LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("FAIL chain %0d: no +length%0d given", chain, chain);
        $finish;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = 2 * longest + 2 * WINDOW;
    sent = new[CHAINS * cycles];
    seen = new[CHAINS * cycles];

    // SHIFT
    // scan_in and the functional inputs change while clk is low, and scan_out
    // is sampled half a phase later, so a wire would measure as length 0.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545f491 + 32'h9e3779b9 * chain;
    end
    noise_state = 32'h6b8b4567;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][31];
        sent[chain * cycles + cycle] = state[chain][31];
      end
      noise_state = xorshift(noise_state);
      noise = noise_state;
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain * cycles + cycle] = scan_out[chain];
      end
      #(HALF_PERIOD / 2);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end

    // MEASURE
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = -1;
      for (int length = 0; length + WINDOW <= cycles && measured < 0; length++) begin
        if (mismatches(chain, length, 1'b1) == 0) begin
          measured = length;
        end
      end
      misses = mismatches(chain, expected[chain], 1'b0);

      if (measured == expected[chain] && misses == 0) begin
        $display("PASS chain %0d: %0d flops as reported, %0d bits compared", chain, measured,
                 cycles - measured);
      end else if (measured < 0) begin
        failures++;
        $display("FAIL chain %0d: scan_out follows scan_in at no delay up to %0d cycles, %0d of %0d bits differ at the reported %0d",
                 chain, cycles - WINDOW, misses, cycles - expected[chain], expected[chain]);
      end else begin
        failures++;
        $display("FAIL chain %0d: %0d flops measured, %0d reported", chain, measured, expected[chain]);
      end
    end
    $display("%0d of %0d chains failed over %0d shift cycles", failures, CHAINS, cycles);
    $finish;
  end

endmodule

`default_nettype wire
