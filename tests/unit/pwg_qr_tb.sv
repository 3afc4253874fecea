// Unit testbench of pwg_qr, with the W and V arrays of the iterate register file
module pwg_qr_tb;

  localparam int LINES = 4096;
  localparam int TIMEOUT = 1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Unit under test

  logic         start = 1'b0;
  logic [1:0]   col = '0;
  logic [1:0]   pass = '0;
  logic         done;
  logic         floor;
  logic [2:0]   w_row;
  logic [1:0]   w_col;
  logic [35:0]  w_re;
  logic [35:0]  w_im;
  logic [34:0]  w_mask_col;
  logic [2:0]   v_rd_row;
  logic [1:0]   v_rd_col;
  logic [15:0]  v_rd_re;
  logic [15:0]  v_rd_im;
  logic         v_wr_valid;
  logic [2:0]   v_wr_row;
  logic [1:0]   v_wr_col;
  logic [15:0]  v_wr_re;
  logic [15:0]  v_wr_im;
  logic [143:0] diag = '0;

  pwg_qr u_qr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (start),
    .col        (col),
    .pass       (pass),
    .done       (done),
    .floor      (floor),
    .w_row      (w_row),
    .w_col      (w_col),
    .w_re       (w_re),
    .w_im       (w_im),
    .w_mask_col (w_mask_col),
    .v_rd_row   (v_rd_row),
    .v_rd_col   (v_rd_col),
    .v_rd_re    (v_rd_re),
    .v_rd_im    (v_rd_im),
    .v_wr_valid (v_wr_valid),
    .v_wr_row   (v_wr_row),
    .v_wr_col   (v_wr_col),
    .v_wr_re    (v_wr_re),
    .v_wr_im    (v_wr_im),
    .diag       (diag)
  );

  // Iterate register file arrays

  logic [35:0] w_array_re [4][8];
  logic [35:0] w_array_im [4][8];
  logic [15:0] v_array_re [4][8];
  logic [15:0] v_array_im [4][8];

  assign w_re = w_array_re[w_col][w_row];
  assign w_im = w_array_im[w_col][w_row];
  assign v_rd_re = v_array_re[v_rd_col][v_rd_row];
  assign v_rd_im = v_array_im[v_rd_col][v_rd_row];

  function automatic logic [34:0] magnitude_count(logic [35:0] value);
    return value[35] ? ~value[34:0] : value[34:0];
  endfunction

  always_comb begin
    w_mask_col = '0;
    for (int row = 0; row < 8; row++) begin
      w_mask_col |= magnitude_count(w_array_re[col][row]) | magnitude_count(w_array_im[col][row]);
    end
  end

  always @(posedge clk) begin
    if (v_wr_valid) begin
      v_array_re[v_wr_col][v_wr_row] <= v_wr_re;
      v_array_im[v_wr_col][v_wr_row] <= v_wr_im;
    end
  end

  // Write monitor

  int          errors = 0;
  int          cycle = 0;
  logic        running = 1'b0;
  logic [1:0]  running_column = '0;
  logic [7:0]  rows_written = '0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && v_wr_valid) begin
      if (!running || v_wr_col != running_column || rows_written[v_wr_row]) begin
        $display("ERROR cycle %0d: unexpected write of V[%0d][%0d]", cycle, v_wr_row, v_wr_col);
        errors++;
      end
      rows_written[v_wr_row] <= 1'b1;
    end
    if (rst_n && done && !running) begin
      $display("ERROR cycle %0d: done without a column", cycle);
      errors++;
    end
  end

  // Vector file

  logic [71:0] lines [LINES];
  string       file_name;

  // Cycles from start to done, by column, for passes 1 to 3 and for pass 4
  int minimum_cycles [2][4] = '{default: '{default: 1_000_000}};
  int maximum_cycles [2][4] = '{default: '{default: 0}};

  // Inputs change and outputs are sampled at the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_unit();
    rst_n = 1'b0;
    start = 1'b0;
    running = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(1);
  endtask

  task automatic load_record(int first, int rank);
    for (int p = 0; p < 8; p++) begin
      diag[18 * p +: 18] = lines[first + 1 + p / 4][18 * (p % 4) +: 18];
    end
    for (int c = 0; c < 4; c++) begin
      for (int row = 0; row < 8; row++) begin
        if (c < rank) begin
          w_array_re[c][row] = lines[first + 3 + 8 * c + row][71:36];
          w_array_im[c][row] = lines[first + 3 + 8 * c + row][35:0];
        end else begin
          w_array_re[c][row] = 36'({$urandom, $urandom});
          w_array_im[c][row] = 36'({$urandom, $urandom});
        end
        v_array_re[c][row] = 16'($urandom);
        v_array_im[c][row] = 16'($urandom);
      end
    end
  endtask

  // One column: start, wait for done, check the floor output
  task automatic run_column(int c, int pass_index, logic expected_floor, int abort_after);
    int started;
    int finished;
    int waited;

    wait_cycles($urandom_range(2, 0));
    start = 1'b1;
    col = 2'(c);
    pass = 2'(pass_index);
    running = 1'b1;
    running_column = 2'(c);
    rows_written = '0;
    started = cycle;
    @(negedge clk);
    start = 1'b0;
    col = 2'($urandom);
    pass = 2'($urandom);

    waited = 0;
    while (!done) begin
      @(negedge clk);
      waited++;
      if (abort_after > 0 && waited == abort_after) begin
        reset_unit();
        return;
      end
      if (waited > TIMEOUT) begin
        $display("ERROR: column %0d never finished", c);
        errors++;
        return;
      end
    end
    finished = cycle;
    @(negedge clk);
    running = 1'b0;

    if (rows_written != 8'hff) begin
      $display("ERROR: column %0d wrote rows %b", c, rows_written);
      errors++;
    end
    if (floor !== expected_floor) begin
      $display("ERROR: column %0d floor %0b, expected %0b", c, floor, expected_floor);
      errors++;
    end
    if (finished - started < minimum_cycles[pass_index / 3][c]) begin
      minimum_cycles[pass_index / 3][c] = finished - started;
    end
    if (finished - started > maximum_cycles[pass_index / 3][c]) begin
      maximum_cycles[pass_index / 3][c] = finished - started;
    end
  endtask

  task automatic check_record(int first, int rank, int record);
    logic [15:0] expected_re;
    logic [15:0] expected_im;
    for (int c = 0; c < rank; c++) begin
      for (int row = 0; row < 8; row++) begin
        expected_re = lines[first + 3 + 8 * rank + 4 * c + row / 2][32 * (row % 2) + 16 +: 16];
        expected_im = lines[first + 3 + 8 * rank + 4 * c + row / 2][32 * (row % 2) +: 16];
        if (v_array_re[c][row] !== expected_re || v_array_im[c][row] !== expected_im) begin
          $display("ERROR record %0d: q[%0d][%0d] = (%0d, %0d), expected (%0d, %0d)", record, row, c,
                   $signed(v_array_re[c][row]), $signed(v_array_im[c][row]),
                   $signed(expected_re), $signed(expected_im));
          errors++;
        end
      end
    end
  endtask

  // Main sequence

  initial begin
    int first;
    int record;
    int rank;
    int pass_index;
    logic [3:0] floors;
    string passes;
    logic [15:0] kept_re [4][8];
    logic [15:0] kept_im [4][8];

    if (!$value$plusargs("cases=%s", file_name)) begin
      $display("ERROR: no +cases=FILE");
      $display("UNIT FAIL");
      $finish;
    end
    for (int i = 0; i < LINES; i++) begin
      lines[i] = '0;
    end
    $readmemh(file_name, lines);

    reset_unit();
    first = 0;
    record = 0;
    while (lines[first][71:64] == 8'h01) begin
      rank = int'(lines[first][6:4]);
      pass_index = int'(lines[first][9:8]);
      floors = lines[first][3:0];
      load_record(first, rank);

      // The first record is also cut by a reset in its second column
      if (record == 0 && rank > 1) begin
        run_column(0, pass_index, floors[0], 0);
        run_column(1, pass_index, floors[1], $urandom_range(40, 3));
        load_record(first, rank);
      end

      for (int c = 0; c < 4; c++) begin
        for (int row = 0; row < 8; row++) begin
          kept_re[c][row] = v_array_re[c][row];
          kept_im[c][row] = v_array_im[c][row];
        end
      end
      for (int c = 0; c < rank; c++) begin
        run_column(c, pass_index, floors[c], 0);
      end
      wait_cycles(2);
      check_record(first, rank, record);
      for (int c = rank; c < 4; c++) begin
        for (int row = 0; row < 8; row++) begin
          if (v_array_re[c][row] !== kept_re[c][row] || v_array_im[c][row] !== kept_im[c][row]) begin
            $display("ERROR record %0d: unused V[%0d][%0d] changed", record, row, c);
            errors++;
          end
        end
      end

      first += 3 + 12 * rank;
      record++;
    end

    for (int last = 0; last < 2; last++) begin
      passes = last ? "pass 4" : "passes 1 to 3";
      for (int c = 0; c < 4; c++) begin
        if (maximum_cycles[last][c] > 0) begin
          $display("pwg_qr cycles from start to done for column %0d in %s: %0d to %0d", c, passes,
                   minimum_cycles[last][c], maximum_cycles[last][c]);
        end
      end
    end
    $display("pwg_qr %0d records from %s, %0d errors", record, file_name, errors);
    if (errors == 0 && record > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
