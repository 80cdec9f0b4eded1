// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_WINDOW = 32;
  localparam realtime PERIOD = 50.0;
  localparam realtime HCLK_OFFSET = 12.5;

  // Clocks and ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic pix_in_valid = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_eol = 1'b0;
  logic [9:0] pix_in_data = '0;
  wire rgb_out_valid;
  wire rgb_out_sof;
  wire rgb_out_eol;
  wire [29:0] rgb_out_data;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  nr_demosaic dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_data(pix_in_data),
    .rgb_out_valid(rgb_out_valid),
    .rgb_out_sof(rgb_out_sof),
    .rgb_out_eol(rgb_out_eol),
    .rgb_out_data(rgb_out_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain settings
  int length [CHAINS];
  bit invert [CHAINS];
  bit on_hclk [CHAINS];
  int extra = 100;
  int seed = 1;
  int cycles = 0;

  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  int shifted [CHAINS];

  // Fill each chain's pattern with a 0011 marker, then xorshift bits
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = 32'(seed) ^ (32'(chain + 1) * 32'h9e37_79b9);
      if (state == 0) state = 32'h1234_5678;
      pattern[chain][0] = 1'b0;
      pattern[chain][1] = 1'b0;
      pattern[chain][2] = 1'b1;
      pattern[chain][3] = 1'b1;
      for (int bit_index = 4; bit_index < MAX_CYCLES; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[31];
      end
    end
  endfunction

  // Read the chain settings
  initial begin
    string format;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      format = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(format, length[chain]))
        $fatal(1, "SCAN no +length%0d given", chain);
      format = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(format, value));
      invert[chain] = value[0];
      format = $sformatf("hclk%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(format, value));
      on_hclk[chain] = value[0];
    end
    void'($value$plusargs("extra=%d", extra));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] + extra > cycles) cycles = length[chain] + extra;
    if (cycles >= MAX_CYCLES)
      $fatal(1, "SCAN %0d shift cycles exceed the limit of %0d", cycles, MAX_CYCLES - 1);
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      shifted[chain] = 0;
    end
    $display("SCAN shifting %0d cycles at %0.1f ns, seed %0d", cycles, PERIOD, seed);
  end

  // Run both clocks at the shift period
  // The fabric clock is offset so that no edge of the two clocks coincides.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // Sample the output and drive the next bit on each falling edge
  task automatic shift_step(int chain);
    if (shifted[chain] < cycles) begin
      shifted[chain]++;
      observed[chain][shifted[chain]] = scan_out[chain];
      scan_in[chain] = pattern[chain][shifted[chain]];
    end
  endtask

  always @(negedge clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (!on_hclk[chain]) shift_step(chain);

  always @(negedge hclk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_hclk[chain]) shift_step(chain);

  // Compare each output against its pattern delayed by a given latency
  function automatic int mismatches(int chain, int latency, output int first);
    int count = 0;
    first = -1;
    for (int cycle = latency; cycle <= cycles; cycle++)
      if (observed[chain][cycle] != (pattern[chain][cycle - latency] ^ invert[chain])) begin
        if (first < 0) first = cycle;
        count++;
      end
    return count;
  endfunction

  // Judge every chain
  initial begin
    int failed = 0;
    int errors;
    int first;
    int latency;
    int unused;
    string clock_name;
    string found;
    #1;
    #((cycles + 2) * PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifted[chain] != cycles)
        $fatal(1, "SCAN chain %0d shifted %0d of %0d cycles", chain, shifted[chain], cycles);
      errors = mismatches(chain, length[chain], first);

      // Find the latency at which the pattern emerges
      latency = -1;
      for (int candidate = 1; candidate <= cycles - MIN_WINDOW; candidate++)
        if (mismatches(chain, candidate, unused) == 0) begin
          latency = candidate;
          break;
        end
      found = latency < 0 ? "none" : $sformatf("%0d", latency);
      clock_name = on_hclk[chain] ? "hclk" : "clk";

      if (errors == 0)
        $display("SCAN chain %0d length %0d clock %s latency %s PASS",
                 chain, length[chain], clock_name, found);
      else begin
        failed++;
        $display("SCAN chain %0d length %0d clock %s latency %s FAIL, %0d mismatches from cycle %0d",
                 chain, length[chain], clock_name, found, errors, first);
      end
    end
    $display("SCAN SUMMARY %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) $fatal(1, "SCAN %0d chains failed", failed);
    $finish;
  end

endmodule
