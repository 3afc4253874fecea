// Unit testbench of pwg_sequencer with stubs for the input stage, arbiter, lanes, QR and result file
module pwg_sequencer_tb;

  parameter int LANES      = 2;
  parameter int WB_LATENCY = 5;

  // Trigger to last layer is 1,400 cycles at most. The triggering job takes 45
  // of them before the fill and the hand-off four after the result load. One
  // lane is allowed to miss it, so the limit applies from two lanes.
  localparam int FILL_TO_LOAD_LIMIT = 1400 - 45 - 4;

  typedef enum int {
    FREE,
    TAKEN,
    FILLED,
    COMPUTING,
    RELEASABLE
  } slot_model_t;

  typedef struct {
    int due;
    int slot;
    int context_id;
    int rank;
    int shift;
  } fill_t;

  // DUT connections
  logic       clk;
  logic       rst_n;
  logic       clr_valid;
  logic [7:0] clr_addr;
  logic       clear_done;
  logic       slot_free;
  logic [1:0] slot_free_id;
  logic       slot_take;
  logic       fill_valid;
  logic [1:0] fill_slot;
  logic [5:0] fill_context;
  logic [2:0] fill_rank;
  logic [3:0] fill_shift;
  logic [1:0] slots_in_use;
  logic       busy;
  logic       it_rd_valid;
  logic [2:0] it_rd_bank;
  logic [7:0] it_rd_addr;
  logic       it_conj;
  logic [7:0] it_tag;
  logic [3:0] it_shift;
  logic       it_grant;
  logic       v0_load;
  logic       pass_first;
  logic       qr_start;
  logic [1:0] qr_col;
  logic [1:0] qr_pass;
  logic [2:0] qr_rank;
  logic       qr_done;
  logic       qr_floor;
  logic       res_load;
  logic [5:0] res_context;
  logic [2:0] res_rank;
  logic [3:0] res_floor;
  logic       res_empty;

  pwg_sequencer #(
    .LANES      (LANES),
    .WB_LATENCY (WB_LATENCY)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clr_valid    (clr_valid),
    .clr_addr     (clr_addr),
    .clear_done   (clear_done),
    .slot_free    (slot_free),
    .slot_free_id (slot_free_id),
    .slot_take    (slot_take),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_context (fill_context),
    .fill_rank    (fill_rank),
    .fill_shift   (fill_shift),
    .slots_in_use (slots_in_use),
    .busy         (busy),
    .it_rd_valid  (it_rd_valid),
    .it_rd_bank   (it_rd_bank),
    .it_rd_addr   (it_rd_addr),
    .it_conj      (it_conj),
    .it_tag       (it_tag),
    .it_shift     (it_shift),
    .it_grant     (it_grant),
    .v0_load      (v0_load),
    .pass_first   (pass_first),
    .qr_start     (qr_start),
    .qr_col       (qr_col),
    .qr_pass      (qr_pass),
    .qr_rank      (qr_rank),
    .qr_done      (qr_done),
    .qr_floor     (qr_floor),
    .res_load     (res_load),
    .res_context  (res_context),
    .res_rank     (res_rank),
    .res_floor    (res_floor),
    .res_empty    (res_empty)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Phase settings
  int loss_percent  = 0;
  int qr_random     = 0;
  int floor_percent = 0;
  int drain_max     = 8;

  // Expected reads from the reference model
  logic [11:0] read_table [192];

  // Bookkeeping
  int cycle;
  int errors;
  int clear_index;

  slot_model_t slot_model [3];
  int          slot_fill_cycle [3];
  int          slot_context [3];
  int          slot_rank [3];
  int          slot_shift [3];
  int          queue_model [$];
  fill_t       fills [$];
  int          issue_context [$];
  int          issue_rank [$];
  int          issue_shift [$];
  int          fill_order [$];
  int          result_order [$];
  int          last_take_cycle;

  bit computing;
  int current_slot;
  int current_context;
  int current_rank;
  int current_shift;
  int current_sweeps;
  int current_fill_cycle;
  int start_cycle;
  int expected_pass;
  int expected_sweep;
  int expected_position;
  int reads_granted;
  bit reads_finished;
  int last_grant_cycle;
  bit released;

  bit         previous_waiting;
  logic [2:0] previous_bank;
  logic [7:0] previous_addr;
  logic       previous_conj;
  logic [7:0] previous_tag;
  logic [3:0] previous_shift;

  bit broadcast_due [64];
  int broadcast_pass [64];
  int broadcast_sweep [64];
  int broadcast_row [64];
  int broadcast_col [64];

  bit writeback_due [128];
  int writeback_pass [128];
  int writeback_sweep [128];
  int writeback_row [128];

  int w_rows [4];
  int w_pass [4];
  int w_complete_pass [4];
  int w_complete_cycle [4];
  int v_version [4];
  int v_ready [4];
  int v_last_read [4];

  bit qr_busy;
  int qr_due;
  int qr_current_col;
  int qr_current_pass;
  int expected_qr_col;
  int expected_qr_pass;
  int qr_columns_done;
  bit qr_complete;
  int qr_done_pass [4];
  int floor_pending;
  int floored_results;

  int drain_due;
  int contexts_done;
  int last_span;
  int last_engine_span;
  int grant_cycles;
  int refused_cycles;
  int full_cycles;

  bit grant_allow;
  int reset_cycles;

  assign it_grant = it_rd_valid && grant_allow;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int lowest_free();
    for (int i = 0; i < 3; i++) begin
      if (slot_model[i] == FREE) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int slots_used();
    int used;
    used = 0;
    for (int i = 0; i < 3; i++) begin
      if (slot_model[i] != FREE) begin
        used++;
      end
    end
    return used;
  endfunction

  task automatic reset_models();
    clear_index = 0;
    for (int i = 0; i < 3; i++) begin
      slot_model[i] = FREE;
    end
    queue_model.delete();
    fills.delete();
    computing        = 1'b0;
    previous_waiting = 1'b0;
    qr_busy          = 1'b0;
    qr_complete      = 1'b0;
    floor_pending    = 0;
    last_take_cycle  = -1000;
    for (int i = 0; i < 64; i++) begin
      broadcast_due[i] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      writeback_due[i] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      w_complete_pass[c] = -1;
      v_version[c]       = -1;
    end
  endtask

  // Expected read position
  task automatic check_grant();
    int         row;
    int         col;
    logic [11:0] expected;
    int         column;

    row      = expected_position / 8;
    col      = expected_position % 8;
    expected = read_table[current_slot * 64 + expected_position];

    if (!computing || reads_finished) begin
      fail("read granted outside a computation");
      return;
    end
    if (it_tag != {2'(expected_sweep), 3'(row), 3'(col)}) begin
      fail($sformatf("tag %h, expected pass %0d sweep %0d row %0d col %0d", it_tag, expected_pass, expected_sweep, row, col));
    end
    if ({it_conj, it_rd_bank, it_rd_addr} != expected) begin
      fail($sformatf("read conj %0d bank %0d addr %0d, expected %h", it_conj, it_rd_bank, it_rd_addr, expected));
    end
    if (it_shift != 4'(current_shift)) begin
      fail("it_shift differs from the context shift");
    end

    // V columns that the lanes read at the broadcast
    for (int lane = 0; lane < LANES; lane++) begin
      column = expected_sweep * LANES + lane;
      if (column < current_rank) begin
        if (v_version[column] != expected_pass) begin
          fail($sformatf("pass %0d reads V column %0d of version %0d", expected_pass, column, v_version[column]));
        end
        if (v_ready[column] > cycle + 4) begin
          fail($sformatf("V column %0d read before its QR write settled", column));
        end
        if (qr_busy && qr_current_col == column) begin
          fail($sformatf("V column %0d read while the QR writes it", column));
        end
        v_last_read[column] = cycle + 4;
      end
    end

    broadcast_due[(cycle + 4) % 64]   = 1'b1;
    broadcast_pass[(cycle + 4) % 64]  = expected_pass;
    broadcast_sweep[(cycle + 4) % 64] = expected_sweep;
    broadcast_row[(cycle + 4) % 64]   = row;
    broadcast_col[(cycle + 4) % 64]   = col;

    reads_granted++;
    last_grant_cycle = cycle;
    expected_position++;
    if (expected_position == 64) begin
      expected_position = 0;
      expected_sweep++;
      if (expected_sweep == current_sweeps) begin
        expected_sweep = 0;
        expected_pass++;
        if (expected_pass == 4) begin
          reads_finished = 1'b1;
          slot_model[current_slot] = RELEASABLE;
        end
      end
    end
  endtask

  task automatic check_writeback(int pass, int sweep, int row);
    int column;
    for (int lane = 0; lane < LANES; lane++) begin
      column = sweep * LANES + lane;
      if (column < 4) begin
        if (column < current_rank && pass > 0 && qr_done_pass[column] < pass - 1) begin
          fail($sformatf("W column %0d of pass %0d written before the previous QR finished it", column, pass));
        end
        if (qr_busy && qr_current_col == column) begin
          fail($sformatf("W column %0d written while the QR reads it", column));
        end
        if (row == 0) begin
          w_rows[column] = 0;
          w_pass[column] = pass;
        end
        if (w_pass[column] != pass) begin
          fail("W rows of two passes mixed");
        end
        w_rows[column] |= 1 << row;
        if (w_rows[column] == 255) begin
          w_complete_pass[column]  = pass;
          w_complete_cycle[column] = cycle + 1;
        end
      end
    end
  endtask

  task automatic check_qr_start();
    if (!computing) begin
      fail("QR started outside a computation");
      return;
    end
    if (qr_busy) begin
      fail("QR started while busy");
    end
    if (qr_complete) begin
      fail("QR started after the last column");
    end
    if (int'(qr_col) != expected_qr_col || int'(qr_pass) != expected_qr_pass) begin
      fail($sformatf("QR start pass %0d col %0d, expected pass %0d col %0d", qr_pass, qr_col, expected_qr_pass, expected_qr_col));
    end
    if (int'(qr_rank) != current_rank) begin
      fail("qr_rank differs from the context rank");
    end
    if (w_complete_pass[qr_col] != int'(qr_pass) || w_complete_cycle[qr_col] > cycle) begin
      fail($sformatf("QR pass %0d col %0d started before its W column was written back", qr_pass, qr_col));
    end
    if (v_last_read[qr_col] > cycle) begin
      fail($sformatf("QR col %0d started while lanes still read V column %0d", qr_col, qr_col));
    end
    qr_busy         = 1'b1;
    qr_current_col  = int'(qr_col);
    qr_current_pass = int'(qr_pass);
    if (qr_random != 0) begin
      qr_due = cycle + random_range(2, 100);
    end else begin
      qr_due = cycle + 8 * (int'(qr_col) + 2) + 30;
    end
  endtask

  task automatic finish_qr_column();
    if (!qr_busy) begin
      fail("qr_done without a running column");
      return;
    end
    qr_busy = 1'b0;
    v_version[qr_current_col] = qr_current_pass + 1;
    v_ready[qr_current_col]   = cycle + 1;
    qr_done_pass[qr_current_col] = qr_current_pass;
    if (qr_floor && qr_current_pass == 3) begin
      floor_pending |= 1 << qr_current_col;
    end
    qr_columns_done++;
    expected_qr_col++;
    if (expected_qr_col == current_rank) begin
      expected_qr_col = 0;
      expected_qr_pass++;
      if (expected_qr_pass == 4) begin
        qr_complete = 1'b1;
      end
    end
  endtask

  task automatic check_result_load();
    if (!computing) begin
      fail("res_load outside a computation");
      return;
    end
    if (!qr_complete) begin
      fail("res_load before the QR of pass 4 finished");
    end
    if (!res_empty) begin
      fail("res_load while the result file is full");
    end
    if (!released) begin
      fail("res_load before the slot was freed");
    end
    if (int'(res_context) != current_context || int'(res_rank) != current_rank) begin
      fail($sformatf("result context %0d rank %0d, expected %0d rank %0d", res_context, res_rank, current_context, current_rank));
    end
    if (reads_granted != 4 * current_sweeps * 64) begin
      fail($sformatf("%0d reads granted, expected %0d", reads_granted, 4 * current_sweeps * 64));
    end
    if (qr_columns_done != 4 * current_rank) begin
      fail($sformatf("%0d QR columns, expected %0d", qr_columns_done, 4 * current_rank));
    end
    if (int'(res_floor) != floor_pending) begin
      fail($sformatf("res_floor %b, expected the pass 4 floored columns %b", res_floor, 4'(floor_pending)));
    end
    if (floor_pending != 0) begin
      floored_results++;
    end
    result_order.push_back(current_context);
    last_span        = cycle - current_fill_cycle;
    last_engine_span = cycle - start_cycle;
    computing        = 1'b0;
    contexts_done++;
    drain_due = cycle + 1 + random_range(4, drain_max);
  endtask

  task automatic start_context();
    if (computing) begin
      fail("v0_load during a computation");
      return;
    end
    if (queue_model.size() == 0) begin
      fail("v0_load with nothing queued");
      return;
    end
    current_slot = queue_model.pop_front();
    if (slot_model[current_slot] != FILLED) begin
      fail("computed slot was not filled");
    end
    slot_model[current_slot] = COMPUTING;
    current_context    = slot_context[current_slot];
    current_rank       = slot_rank[current_slot];
    current_shift      = slot_shift[current_slot];
    current_sweeps     = (current_rank + LANES - 1) / LANES;
    current_fill_cycle = slot_fill_cycle[current_slot];
    start_cycle        = cycle;
    computing          = 1'b1;
    expected_pass      = 0;
    expected_sweep     = 0;
    expected_position  = 0;
    reads_granted      = 0;
    reads_finished     = 1'b0;
    released           = 1'b0;
    expected_qr_col    = 0;
    expected_qr_pass   = 0;
    qr_columns_done    = 0;
    qr_complete        = 1'b0;
    floor_pending      = 0;
    for (int c = 0; c < 4; c++) begin
      v_version[c]       = 0;
      v_ready[c]         = cycle + 1;
      v_last_read[c]     = 0;
      w_complete_pass[c] = -1;
      w_rows[c]          = 0;
      w_pass[c]          = -1;
      qr_done_pass[c]    = -1;
    end
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 1000000) begin
      $display("ERROR cycle %0d: simulation did not finish", cycle);
      $display("UNIT FAIL");
      $finish;
    end
  end

  // Reset is the minimum of four cycles
  always @(posedge clk) begin
    if (reset_cycles > 0) begin
      rst_n <= 1'b0;
      reset_cycles--;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // Per-cycle model and checks
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_models();
      slot_take   <= 1'b0;
      fill_valid  <= 1'b0;
      qr_done     <= 1'b0;
      qr_floor    <= 1'b0;
      res_empty   <= 1'b1;
      grant_allow <= 1'b0;
      drain_due   = 0;
    end else begin
      // clear walk
      if (clear_index < 240) begin
        if (!clr_valid || int'(clr_addr) != clear_index || clear_done) begin
          fail($sformatf("clear walk at %0d: valid %0d addr %0d done %0d", clear_index, clr_valid, clr_addr, clear_done));
        end
        clear_index++;
      end else if (clr_valid || !clear_done) begin
        fail("clear request after the walk");
      end

      // slot release and slot outputs
      if (computing && reads_finished && !released && int'(slots_in_use) == slots_used() - 1) begin
        if (cycle < last_grant_cycle + 3) begin
          fail($sformatf("slot freed %0d cycles after the last grant", cycle - last_grant_cycle));
        end
        slot_model[current_slot] = FREE;
        released = 1'b1;
      end
      if (int'(slots_in_use) != slots_used()) begin
        fail($sformatf("slots_in_use %0d, expected %0d", slots_in_use, slots_used()));
      end
      if (slot_free != (lowest_free() >= 0)) begin
        fail("slot_free differs from the free slots");
      end
      if (!slot_free) begin
        full_cycles++;
      end
      if (slot_free && int'(slot_free_id) != lowest_free()) begin
        fail($sformatf("slot_free_id %0d, lowest free %0d", slot_free_id, lowest_free()));
      end
      if (!v0_load && !res_load && busy != (computing || slots_used() != 0)) begin
        fail($sformatf("busy %0d with computing %0d and %0d slots used", busy, computing, slots_used()));
      end

      // context start
      if (v0_load) begin
        start_context();
      end

      // requests are held until granted
      if (previous_waiting) begin
        if (!it_rd_valid || it_rd_bank != previous_bank || it_rd_addr != previous_addr || it_conj != previous_conj || it_tag != previous_tag || it_shift != previous_shift) begin
          fail("refused read was not held");
        end
      end
      if (it_rd_valid && (!computing || reads_finished)) begin
        fail("read request outside a computation");
      end
      if (it_rd_valid && it_grant) begin
        grant_cycles++;
        check_grant();
      end else if (it_rd_valid) begin
        refused_cycles++;
      end
      previous_waiting = it_rd_valid && !it_grant;
      previous_bank    = it_rd_bank;
      previous_addr    = it_rd_addr;
      previous_conj    = it_conj;
      previous_tag     = it_tag;
      previous_shift   = it_shift;

      // broadcast and lane write-back
      if (broadcast_due[cycle % 64]) begin
        broadcast_due[cycle % 64] = 1'b0;
        if (pass_first != (broadcast_pass[cycle % 64] == 0)) begin
          fail($sformatf("pass_first %0d at a broadcast of pass %0d", pass_first, broadcast_pass[cycle % 64]));
        end
        if (broadcast_col[cycle % 64] == 7) begin
          writeback_due[(cycle + WB_LATENCY) % 128]   = 1'b1;
          writeback_pass[(cycle + WB_LATENCY) % 128]  = broadcast_pass[cycle % 64];
          writeback_sweep[(cycle + WB_LATENCY) % 128] = broadcast_sweep[cycle % 64];
          writeback_row[(cycle + WB_LATENCY) % 128]   = broadcast_row[cycle % 64];
        end
      end
      if (writeback_due[cycle % 128]) begin
        writeback_due[cycle % 128] = 1'b0;
        check_writeback(writeback_pass[cycle % 128], writeback_sweep[cycle % 128], writeback_row[cycle % 128]);
      end

      // QR
      if (qr_start) begin
        check_qr_start();
      end
      if (qr_done) begin
        finish_qr_column();
      end
      // result hand-off
      if (res_load) begin
        check_result_load();
      end

      // slot take and fill from the input stage and updater
      if (slot_take) begin
        if (!slot_free) begin
          fail("slot_take without a free slot");
        end else begin
          slot_model[slot_free_id] = TAKEN;
          fills.push_back('{
            due:        cycle + random_range(40, 48),
            slot:       int'(slot_free_id),
            context_id: issue_context.pop_front(),
            rank:       issue_rank.pop_front(),
            shift:      issue_shift.pop_front()
          });
          last_take_cycle = cycle;
        end
      end
      if (fill_valid) begin
        slot_model[fill_slot]      = FILLED;
        slot_fill_cycle[fill_slot] = cycle;
        slot_context[fill_slot]    = int'(fill_context);
        slot_rank[fill_slot]       = int'(fill_rank);
        slot_shift[fill_slot]      = int'(fill_shift);
        queue_model.push_back(int'(fill_slot));
        fill_order.push_back(int'(fill_context));
      end

      // stimulus for the next cycle
      grant_allow <= random_range(0, 99) >= loss_percent;
      qr_done     <= qr_busy && (qr_due == cycle + 1);
      qr_floor    <= random_range(0, 99) < floor_percent;
      res_empty   <= (cycle + 1 >= drain_due);

      slot_take <= clear_done && slot_free && !slot_take && issue_context.size() != 0 && cycle + 1 >= last_take_cycle + 36;

      fill_valid <= 1'b0;
      if (fills.size() != 0 && fills[0].due == cycle + 1) begin
        fill_valid   <= 1'b1;
        fill_slot    <= 2'(fills[0].slot);
        fill_context <= 6'(fills[0].context_id);
        fill_rank    <= 3'(fills[0].rank);
        fill_shift   <= 4'(fills[0].shift);
        void'(fills.pop_front());
      end
    end
    cycle++;
  end

  // Test sequence
  task automatic issue(int context_id, int rank);
    issue_context.push_back(context_id);
    issue_rank.push_back(rank);
    issue_shift.push_back(random_range(0, 14));
  endtask

  task automatic wait_idle(int limit, string name);
    int waited;
    waited = 0;
    while (issue_context.size() != 0 || fills.size() != 0 || queue_model.size() != 0 || computing || slots_used() != 0 || slot_take || fill_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not finish in %0d cycles", name, limit));
        return;
      end
    end
    repeat (4) @(posedge clk);
    if (busy || slots_in_use != 2'd0) begin
      fail($sformatf("%s left busy %0d slots %0d", name, busy, slots_in_use));
    end
  endtask

  task automatic reset_block();
    reset_cycles = 4;
    repeat (6) @(posedge clk);
    while (!clear_done) begin
      @(posedge clk);
    end
  endtask

  task automatic single_context(int loss, string name);
    loss_percent  = loss;
    qr_random     = 0;
    floor_percent = 0;
    drain_max     = 8;
    grant_cycles   = 0;
    refused_cycles = 0;
    issue(7, 4);
    wait_idle(4000, name);
    $display("CYCLES rank 4 lanes %0d write-back latency %0d lost reads %0d%%: fill to result load %0d, v0_load to result load %0d, %0d refused of %0d requests",
             LANES, WB_LATENCY, loss, last_span, last_engine_span, refused_cycles, grant_cycles + refused_cycles);
    if (LANES > 1 && last_span > FILL_TO_LOAD_LIMIT) begin
      fail($sformatf("%s took %0d cycles, limit %0d", name, last_span, FILL_TO_LOAD_LIMIT));
    end
  endtask

  task automatic stress(int count);
    loss_percent  = 25;
    qr_random     = 1;
    floor_percent = 20;
    drain_max     = 1500;
    for (int i = 0; i < count; i++) begin
      issue(random_range(0, 47), random_range(1, 4));
    end
  endtask

  initial begin
    int seed;
    string reads_file;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("reads=%s", reads_file)) begin
      reads_file = "build/unit/pwg_sequencer/reads.hex";
    end
    void'($urandom(seed));
    $readmemh(reads_file, read_table);
    if (read_table[191] == 12'h000) begin
      $display("ERROR cannot read %s", reads_file);
      $display("UNIT FAIL");
      $finish;
    end

    errors        = 0;
    full_cycles   = 0;
    cycle         = 0;
    contexts_done = 0;
    floored_results = 0;
    slot_take     = 1'b0;
    fill_valid    = 1'b0;
    qr_done       = 1'b0;
    qr_floor      = 1'b0;
    res_empty     = 1'b1;
    grant_allow   = 1'b0;
    rst_n         = 1'b0;
    reset_block();

    single_context(0, "rank 4 without lost reads");
    single_context(25, "rank 4 at 25% lost reads");

    stress(40);
    wait_idle(200000, "stress");
    if (result_order != fill_order) begin
      fail("results left in another order than the fills");
    end

    // reset in the middle of a computation, then traffic again
    stress(6);
    while (!(computing && expected_pass == 1) && errors == 0) begin
      @(posedge clk);
    end
    issue_context.delete();
    issue_rank.delete();
    issue_shift.delete();
    reset_block();
    if (busy || slots_in_use != 2'd0 || it_rd_valid) begin
      fail("state left over after reset");
    end
    fill_order.delete();
    result_order.delete();
    stress(12);
    wait_idle(100000, "traffic after reset");

    if (result_order != fill_order) begin
      fail("results left in another order than the fills");
    end
    $display("seed %0d lanes %0d write-back latency %0d: %0d contexts computed, %0d with floored layers, %0d cycles without a free slot",
             seed, LANES, WB_LATENCY, contexts_done, floored_results, full_cycles);
    if (floored_results == 0) begin
      fail("no result carried a floored layer");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
