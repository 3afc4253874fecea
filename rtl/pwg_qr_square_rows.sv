// Folded partial product rows of x * x, modulo 2^WIDTH
module pwg_qr_square_rows #(
  parameter int X_WIDTH  = 28,
  parameter bit X_SIGNED = 1'b1,
  parameter int WIDTH    = 56
) (
  input  logic [X_WIDTH-1:0]           x,
  output logic [X_WIDTH:0][WIDTH-1:0]  rows
);

  // Row 0 holds the squares x_i at 2i. Row i + 1 holds the doubled cross
  // terms x_i x_j (j > i) at i + j + 1, inverted where they carry the sign
  // weight, with the matching -2^p in the constant row.
  function automatic bit inverted_term(int j);
    return X_SIGNED && j == X_WIDTH - 1;
  endfunction

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < X_WIDTH; i++) begin
      for (int j = i + 1; j < X_WIDTH; j++) begin
        if (i + j + 1 < WIDTH && inverted_term(j)) begin
          value = value - (WIDTH'(1) << (i + j + 1));
        end
      end
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  always_comb begin
    rows = '0;
    for (int i = 0; i < X_WIDTH; i++) begin
      if (2 * i < WIDTH) begin
        rows[0][2 * i] = x[i];
      end
      for (int j = i + 1; j < X_WIDTH; j++) begin
        if (i + j + 1 < WIDTH) begin
          rows[i + 1][i + j + 1] = (x[i] & x[j]) ^ inverted_term(j);
        end
      end
    end
    rows[X_WIDTH] = CORRECTION;
  end

endmodule
