// Carry-save adder tree, ROWS words down to a sum and a carry word
module pwg_qr_compressor #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level packs its words into groups of three, so n words become
  // n - n / 3. Carries out of the top bit are dropped, which keeps the
  // result modulo 2^WIDTH.
  function automatic int words_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (words_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Words at or above a level's count are zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS-1:0][WIDTH-1:0] words [LEVELS+1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign words[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int INPUTS = words_after(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = words[level][3 * g];
      assign y = words[level][3 * g + 1];
      assign z = words[level][3 * g + 2];
      assign words[level + 1][2 * g] = x ^ y ^ z;
      assign words[level + 1][2 * g + 1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    for (genvar k = 3 * GROUPS; k < INPUTS; k++) begin : gen_pass
      assign words[level + 1][k - GROUPS] = words[level][k];
    end

    for (genvar k = OUTPUTS; k < ROWS; k++) begin : gen_empty
      assign words[level + 1][k] = '0;
    end
  end

  assign sum = words[LEVELS][0];
  assign carry = words[LEVELS][1];

endmodule
