`timescale 1ns/1ps

module dpll_pair_tb;
  import line_code::*;

  localparam real HALF_PERIOD = 3.333;
  localparam int SAMPLES_PER_BIT = 16;
  localparam int DATA_CHARS = 20;
  localparam int MAX_BITS = 10 + 10 + 10 * DATA_CHARS;

  typedef struct {
    int cycle;
    bit value;
  } sample_t;

  typedef struct {
    int cycle;
    logic [7:0] data;
    bit error;
  } character_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic enable = 1'b0;
  logic line = 1'b1;

  always #(HALF_PERIOD) clk = ~clk;

  // released and mutated receive paths, the line's sampling aside
  wire [1:0]       bit_valid;
  wire [1:0]       bit_value;
  wire [1:0]       comma_found;
  wire [1:0]       comma_positive;
  wire [1:0]       code_valid;
  wire [1:0][9:0]  code;
  wire [1:0][7:0]  data;
  wire [1:0]       error;

  ch_dpll u_released_dpll (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .line(line),
    .bit_valid(bit_valid[0]),
    .bit_value(bit_value[0])
  );

  ch_dpll_mutant u_mutant_dpll (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .enable(enable),
    .line(line),
    .bit_valid(bit_valid[1]),
    .bit_value(bit_value[1])
  );

  for (genvar p = 0; p < 2; p++) begin : g_path
    ch_aligner u_aligner (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .enable(enable),
      .bit_valid(bit_valid[p]),
      .bit_value(bit_value[p]),
      .comma_found(comma_found[p]),
      .comma_positive(comma_positive[p]),
      .code_valid(code_valid[p]),
      .code(code[p])
    );

    ch_decoder u_decoder (
      .clk(clk),
      .rst_n(rst_n),
      .comma_found(comma_found[p]),
      .comma_positive(comma_positive[p]),
      .code_valid(code_valid[p]),
      .code(code[p]),
      .data(data[p]),
      .error(error[p])
    );
  end

  int errors = 0;
  int responses = 0;
  int bits_checked = 0;
  int shifted_bits = 0;
  int characters_checked = 0;
  int shifted_characters = 0;
  int shifted_last_characters = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL  %s", text);
  endtask

  // filler bits start with 0, and none of them may read as a comma ahead of the real one
  function automatic bit comma_ahead(bit line_bits [MAX_BITS], int comma_start);
    symbol_t window;
    for (int last = 9; last < comma_start + 9; last++) begin
      for (int k = 0; k < 10; k++) window[9 - k] = line_bits[last - 9 + k];
      if (window == K28_5_NEGATIVE || window == K28_5_POSITIVE) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a response as the line carries it: filler bits, the comma and the data characters
  function automatic int build_response(ref bit line_bits [MAX_BITS], ref logic [7:0] sent [DATA_CHARS]);
    int count;
    int filler = $urandom_range(2) == 0 ? $urandom_range(9, 1) : 0;
    bit disparity;
    symbol_t code;
    do begin
      count = 0;
      for (int k = 0; k < filler; k++) line_bits[count++] = k == 0 ? 1'b0 : 1'($urandom);
      code = K28_5_NEGATIVE;
      for (int k = 9; k >= 0; k--) line_bits[count++] = code[k];
    end while (comma_ahead(line_bits, filler));
    disparity = 1'b1;
    for (int c = 0; c < DATA_CHARS; c++) begin
      sent[c] = 8'($urandom);
      code = encode(sent[c], disparity);
      for (int k = 9; k >= 0; k--) line_bits[count++] = code[k];
    end
    return count;
  endfunction

  function automatic string response_name(int ppm, real phase);
    return $sformatf("%0d ppm, phase %.4f", ppm, phase);
  endfunction

  // bit k lasts from start + k * bit_cycles to the next bit, in clk cycles counted from the edge that
  // enables the receive paths, and the line is idle at 1 around the response
  task automatic run_response(int ppm, real phase);
    bit line_bits [MAX_BITS];
    logic [7:0] sent [DATA_CHARS];
    int count;
    real bit_cycles;
    real start;
    int last_cycle;
    int index;
    sample_t samples [2][$];
    character_t characters [2][$];
    bit aligned [2];

    count = build_response(line_bits, sent);
    bit_cycles = SAMPLES_PER_BIT / (1.0 + ppm * 1.0e-6);
    start = (2.0 + $urandom_range(300) / 100.0) * SAMPLES_PER_BIT + phase * bit_cycles;
    last_cycle = int'(start + count * bit_cycles) + 3 * SAMPLES_PER_BIT;

    @(negedge clk);
    enable = 1'b0;
    line = 1'b1;
    repeat (4) @(negedge clk);
    enable = 1'b1;
    aligned = '{1'b0, 1'b0};
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      index = cycle < start ? -1 : int'($floor((cycle - start) / bit_cycles));
      line = index >= 0 && index < count ? line_bits[index] : 1'b1;
      @(negedge clk);
      for (int p = 0; p < 2; p++) begin
        if (bit_valid[p]) samples[p].push_back('{cycle, bit_value[p]});
        if (code_valid[p] && aligned[p]) characters[p].push_back('{cycle, data[p], error[p]});
        if (comma_found[p]) aligned[p] = 1'b1;
      end
    end
    responses++;

    if (samples[0].size() < count || samples[1].size() < count) begin
      fail($sformatf("%s: %0d bits sent, released path read %0d, mutant %0d", response_name(ppm, phase), count,
                     samples[0].size(), samples[1].size()));
      return;
    end
    for (int k = 0; k < count; k++) begin
      bits_checked++;
      if (samples[0][k].value != line_bits[k])
        fail($sformatf("%s: released DPLL read bit %0d of %0d as %b", response_name(ppm, phase), k, count,
                       samples[0][k].value));
      if (samples[1][k].value != samples[0][k].value)
        fail($sformatf("%s: mutant read bit %0d of %0d as %b, released DPLL as %b", response_name(ppm, phase), k, count,
                       samples[1][k].value, samples[0][k].value));
      if (samples[1][k].cycle > samples[0][k].cycle + 1 || samples[1][k].cycle < samples[0][k].cycle - 1)
        fail($sformatf("%s: mutant sampled bit %0d at cycle %0d, released DPLL at %0d", response_name(ppm, phase), k,
                       samples[1][k].cycle, samples[0][k].cycle));
      if (samples[1][k].cycle != samples[0][k].cycle) shifted_bits++;
    end

    if (characters[0].size() < DATA_CHARS || characters[1].size() < DATA_CHARS) begin
      fail($sformatf("%s: released path decoded %0d characters after a comma, mutant %0d", response_name(ppm, phase),
                     characters[0].size(), characters[1].size()));
      return;
    end
    for (int c = 0; c < DATA_CHARS; c++) begin
      characters_checked++;
      if (characters[0][c].data != sent[c] || characters[0][c].error)
        fail($sformatf("%s: released path decoded character %0d as %h, error %b, sent %h", response_name(ppm, phase), c,
                       characters[0][c].data, characters[0][c].error, sent[c]));
      if (characters[1][c].data != characters[0][c].data || characters[1][c].error != characters[0][c].error)
        fail($sformatf("%s: mutant decoded character %0d as %h, error %b, released path as %h, error %b",
                       response_name(ppm, phase), c, characters[1][c].data, characters[1][c].error,
                       characters[0][c].data, characters[0][c].error));
      if (characters[1][c].cycle != characters[0][c].cycle) begin
        shifted_characters++;
        if (c == DATA_CHARS - 1) shifted_last_characters++;
      end
    end
  endtask

  int seed = 1;
  int ppm_limit = 20000;
  int ppm_step = 1000;
  int phases = 32;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ppm_limit=%d", ppm_limit));
    void'($value$plusargs("ppm_step=%d", ppm_step));
    void'($value$plusargs("phases=%d", phases));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int ppm = -ppm_limit; ppm <= ppm_limit; ppm += ppm_step) begin
      for (int p = 0; p < phases; p++) run_response(ppm, real'(p) / phases);
    end

    $display("FIGURE responses %0d", responses);
    $display("FIGURE bits %0d", bits_checked);
    $display("FIGURE shifted_bits %0d", shifted_bits);
    $display("FIGURE characters %0d", characters_checked);
    $display("FIGURE shifted_characters %0d", shifted_characters);
    $display("FIGURE shifted_last_characters %0d", shifted_last_characters);
    if (errors == 0 && responses > 0) begin
      $display("DPLL PASS");
    end else begin
      $display("DPLL FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
