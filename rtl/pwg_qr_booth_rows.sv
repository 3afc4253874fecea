// Radix-4 Booth rows of a * b, or of -(a * b), modulo 2^WIDTH
module pwg_qr_booth_rows #(
  parameter int A_WIDTH = 28,
  parameter int B_WIDTH = 16,
  parameter int WIDTH   = 44
) (
  input  logic [A_WIDTH-1:0]               a,
  input  logic [B_WIDTH-1:0]               b,
  input  logic                             negate,
  output logic [B_WIDTH/2+1:0][WIDTH-1:0]  rows
);

  // Both operands are signed and B_WIDTH is even. Digit j takes bits 2j + 1,
  // 2j and 2j - 1 of b and selects 0, a or 2a, inverted for a negative digit.
  // Row j ends in the sign bit of that selection, which enters inverted with
  // -2^p in the constant row, and the +1 of each negative digit goes into the
  // second to last row.
  localparam int DIGITS = B_WIDTH / 2;

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (2 * j + A_WIDTH < WIDTH) begin
        value = value - (WIDTH'(1) << (2 * j + A_WIDTH));
      end
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  logic [B_WIDTH:0] b_extended;
  logic [A_WIDTH:0] a_extended;

  assign b_extended = {b, 1'b0};
  assign a_extended = {a[A_WIDTH-1], a};

  always_comb begin
    logic one;
    logic two;
    logic negative;
    logic [A_WIDTH:0] selected;

    rows = '0;
    for (int j = 0; j < DIGITS; j++) begin
      one = b_extended[2 * j + 1] ^ b_extended[2 * j];
      two = (b_extended[2 * j + 2] & ~b_extended[2 * j + 1] & ~b_extended[2 * j])
          | (~b_extended[2 * j + 2] & b_extended[2 * j + 1] & b_extended[2 * j]);
      negative = b_extended[2 * j + 2] ^ negate;
      selected = ({(A_WIDTH + 1){one}} & a_extended) | ({(A_WIDTH + 1){two}} & {a, 1'b0});
      selected = selected ^ {(A_WIDTH + 1){negative}};
      for (int i = 0; i <= A_WIDTH; i++) begin
        if (2 * j + i < WIDTH) begin
          rows[j][2 * j + i] = (i == A_WIDTH) ? ~selected[i] : selected[i];
        end
      end
      if (2 * j < WIDTH) begin
        rows[DIGITS][2 * j] = negative;
      end
    end
    rows[DIGITS + 1] = CORRECTION;
  end

endmodule
