// Squared norm n2 = sum of u_i.re^2 + u_i.im^2 over one stream of u
module pwg_qr_norm (
  input  logic        clk,
  input  logic        valid,
  input  logic        first,
  input  logic [27:0] u_re,
  input  logic [27:0] u_im,
  output logic [55:0] norm
);

  localparam int WIDTH = 56;

  logic [28:0][WIDTH-1:0] rows_re;
  logic [28:0][WIDTH-1:0] rows_im;
  logic [WIDTH-1:0]       tree_sum;
  logic [WIDTH-1:0]       tree_carry;

  pwg_qr_square_rows #(.X_WIDTH(28), .WIDTH(WIDTH)) u_rows_re (
    .x    (u_re),
    .rows (rows_re)
  );

  pwg_qr_square_rows #(.X_WIDTH(28), .WIDTH(WIDTH)) u_rows_im (
    .x    (u_im),
    .rows (rows_im)
  );

  pwg_qr_compressor #(.ROWS(58), .WIDTH(WIDTH)) u_tree (
    .rows  ({rows_im, rows_re}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [WIDTH-1:0] sum;
  logic [WIDTH-1:0] carry;

  always_ff @(posedge clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
  end

  // Accumulate
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  assign base = first ? '0 : norm;

  pwg_qr_compressor #(.ROWS(3), .WIDTH(WIDTH)) u_add (
    .rows  ({base, carry, sum}),
    .sum   (next_sum),
    .carry (next_carry)
  );

  always_ff @(posedge clk) begin
    if (valid) begin
      norm <= next_sum + next_carry;
    end
  end

endmodule
