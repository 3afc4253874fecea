// Unit testbench of pwg_input with stubs for the updater, the shadow slots and the command queue
module pwg_input_tb;

  localparam int SNAPSHOT   = 0;
  localparam int TYPE2      = 1;
  localparam int CONTEXTS   = 48;
  localparam int MAX_ITEMS  = 4096;
  localparam int SLOTS      = 3;
  localparam int RANDOM_ITEMS = 700;

  // DUT connections
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         snapshot_valid;
  logic         snapshot_ready;
  logic [255:0] snapshot_data;
  logic [5:0]   snapshot_context;
  logic         type2_valid;
  logic         type2_ready;
  logic [255:0] type2_data;
  logic [5:0]   type2_context;
  logic [1:0]   type2_layer;
  logic         ctrl_enable;
  logic         clear_done;
  logic [7:0]   trigger_count;
  logic [143:0] rank_table;
  logic         cnt_wr_valid;
  logic [5:0]   cnt_wr_context;
  logic [7:0]   cnt_wr_data;
  logic [5:0]   cnt_rd_context;
  logic [7:0]   cnt_rd_data;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_context;
  logic         cmd_ready;
  logic         slot_free;
  logic [1:0]   slot_free_id;
  logic         slot_take;
  logic         job_valid;
  logic         job_ready;
  logic [1:0]   job_kind;
  logic [5:0]   job_context;
  logic [255:0] job_data;
  logic         job_trigger;
  logic [1:0]   job_slot;
  logic [2:0]   job_rank;
  logic         ev_snapshot;
  logic         ev_type2;
  logic         ev_dropped;
  logic         cmd_waiting;

  pwg_input u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .snapshot_valid   (snapshot_valid),
    .snapshot_ready   (snapshot_ready),
    .snapshot_data    (snapshot_data),
    .snapshot_context (snapshot_context),
    .type2_valid      (type2_valid),
    .type2_ready      (type2_ready),
    .type2_data       (type2_data),
    .type2_context    (type2_context),
    .type2_layer      (type2_layer),
    .ctrl_enable      (ctrl_enable),
    .clear_done       (clear_done),
    .trigger_count    (trigger_count),
    .rank_table       (rank_table),
    .cnt_wr_valid     (cnt_wr_valid),
    .cnt_wr_context   (cnt_wr_context),
    .cnt_wr_data      (cnt_wr_data),
    .cnt_rd_context   (cnt_rd_context),
    .cnt_rd_data      (cnt_rd_data),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_context      (cmd_context),
    .cmd_ready        (cmd_ready),
    .slot_free        (slot_free),
    .slot_free_id     (slot_free_id),
    .slot_take        (slot_take),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_kind         (job_kind),
    .job_context      (job_context),
    .job_data         (job_data),
    .job_trigger      (job_trigger),
    .job_slot         (job_slot),
    .job_rank         (job_rank),
    .ev_snapshot      (ev_snapshot),
    .ev_type2         (ev_type2),
    .ev_dropped       (ev_dropped),
    .cmd_waiting      (cmd_waiting)
  );

  // Inputs offered to the ports
  typedef struct {
    int           port;
    int           context_id;
    int           layer;
    int           gap;
    logic [255:0] data;
    bit           accepted;
    bit           issued;
    bit           dropped;
    int           head_cycle;
    int           order;
  } item_t;

  item_t item [MAX_ITEMS];
  int    item_count;
  int    port_queue [2][$];
  int    offered [2];

  // Checker state
  int       cycle;
  int       errors;
  int       accept_order;
  int       model_count [CONTEXTS];
  int       model_rank [CONTEXTS];
  bit       model_counts_known;
  int       issued_inputs;
  int       dropped_offered;
  int       events_snapshot;
  int       events_type2;
  int       events_dropped;
  int       drops_seen;
  int       longest_drop_wait;
  int       bypasses;
  int       same_context_blocks;
  int       commands_taken;
  logic     decision_slot_free;
  logic [1:0] taken_slot;
  bit       slot_was_taken;

  // Stubs
  int       updater_busy_left;
  int       updater_busy_max;
  logic [SLOTS-1:0] slot_busy;
  int       slot_release [SLOTS];
  bit       slots_frozen;
  logic [SLOTS-1:0] release_now;
  int       slot_hold_max;

  function automatic void report(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Updater stub
  assign job_ready = updater_busy_left == 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      updater_busy_left <= 0;
    end else if (job_valid && job_ready) begin
      updater_busy_left <= (updater_busy_max == 0) ? 0 : int'($urandom_range(updater_busy_max, 0));
    end else if (updater_busy_left > 0) begin
      updater_busy_left <= updater_busy_left - 1;
    end
  end

  // Slot stub, lowest free slot first
  always_comb begin
    slot_free    = 1'b0;
    slot_free_id = 2'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        slot_free    = 1'b1;
        slot_free_id = 2'(s);
      end
    end
  end

  // The slot state at each job choice is kept for the order check.
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy      <= '0;
      slot_was_taken <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_busy[s] && (release_now[s] || (!slots_frozen && cycle >= slot_release[s]))) begin
          slot_busy[s] <= 1'b0;
        end
      end
      if (u_dut.decide) begin
        decision_slot_free <= slot_free;
        slot_was_taken     <= 1'b0;
      end
      if (slot_take) begin
        if (!slot_free) begin
          report("slot_take while no slot is free");
        end
        slot_busy[slot_free_id]    <= 1'b1;
        slot_release[slot_free_id] <= cycle + int'($urandom_range(slot_hold_max, 1));
        taken_slot                 <= slot_free_id;
        slot_was_taken             <= 1'b1;
      end
    end
  end

  task automatic release_slot(input int s);
    release_now[s] = 1'b1;
    @(negedge clk);
    release_now[s] = 1'b0;
  endtask

  task automatic release_all_slots();
    release_now = '1;
    @(negedge clk);
    release_now = '0;
  endtask

  // Takes every slot with compute commands and keeps them taken
  task automatic take_all_slots();
    slots_frozen = 1'b1;
    while (cmd_valid) begin
      @(negedge clk);
    end
    release_all_slots();
    for (int s = 0; s < SLOTS; s++) begin
      send_command(1, 40 + s);
    end
    while (cmd_valid) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    if (slot_free) begin
      report("slots not all taken by three computes");
    end
  endtask

  // Rank table and counts seen by the DUT
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      rank_table[3 * c +: 3] = 3'(model_rank[c]);
    end
  end

  // Port drivers
  task automatic drive_port(input int p);
    forever begin
      if (port_queue[p].size() == 0) begin
        @(negedge clk);
      end else begin
        automatic int index = port_queue[p].pop_front();
        repeat (item[index].gap) @(negedge clk);
        if (p == SNAPSHOT) begin
          snapshot_valid   = 1'b1;
          snapshot_data    = item[index].data;
          snapshot_context = 6'(item[index].context_id);
        end else begin
          type2_valid   = 1'b1;
          type2_data    = item[index].data;
          type2_context = 6'(item[index].context_id);
          type2_layer   = 2'(item[index].layer);
        end
        offered[p] = index;

        // ready is a register, so its value in this cycle decides the transfer
        while (!(p == SNAPSHOT ? snapshot_ready : type2_ready)) begin
          @(negedge clk);
        end
        @(negedge clk);
        if (p == SNAPSHOT) begin
          snapshot_valid = 1'b0;
          snapshot_data  = {8{$urandom}};
        end else begin
          type2_valid = 1'b0;
          type2_data  = {8{$urandom}};
        end
      end
    end
  endtask

  initial begin
    fork
      drive_port(SNAPSHOT);
      drive_port(TYPE2);
    join_none
  end

  function automatic int add_item(input int p, input int context_id, input int layer, input int gap);
    automatic int index = item_count;
    item[index].port       = p;
    item[index].context_id = context_id;
    item[index].layer      = layer;
    item[index].gap        = gap;
    item[index].data       = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom), 16'(index)};
    item[index].accepted   = 1'b0;
    item[index].issued     = 1'b0;
    item[index].dropped    = 1'b0;
    item[index].head_cycle = -1;
    item_count++;
    port_queue[p].push_back(index);
    if (context_id >= CONTEXTS) begin
      dropped_offered++;
    end
    return index;
  endfunction

  // Acceptance order, snapshot first within a cycle
  always @(posedge clk) begin
    if (rst_n && snapshot_valid && snapshot_ready) begin
      item[offered[SNAPSHOT]].accepted = 1'b1;
      item[offered[SNAPSHOT]].order    = accept_order;
      accept_order                     = accept_order + 1;
    end
    if (rst_n && type2_valid && type2_ready) begin
      item[offered[TYPE2]].accepted = 1'b1;
      item[offered[TYPE2]].order    = accept_order;
      accept_order                  = accept_order + 1;
    end
  end

  // Coverage of the hold rule
  always @(posedge clk) begin
    if (rst_n && u_dut.stage_idle && !u_dut.input_choice && u_dut.held[u_dut.older_port]
        && u_dut.eligible[u_dut.younger_port] && u_dut.same_context) begin
      same_context_blocks <= same_context_blocks + 1;
    end
  end

  // Model of the trigger rules, applied in issue order
  function automatic bit would_trigger(input int index);
    if (item[index].port == SNAPSHOT) begin
      return trigger_count != 8'd0 && model_count[item[index].context_id] + 1 >= int'(trigger_count);
    end
    return item[index].layer == model_rank[item[index].context_id] - 1;
  endfunction

  // Job checker
  always @(posedge clk) begin
    if (rst_n && job_valid && job_ready) begin
      if (job_kind == 2'd2 || job_kind == 2'd3) begin
        commands_taken++;
        if (!cmd_ready || !cmd_valid) begin
          report("command job without the command handshake");
        end
        if (job_context != cmd_context || job_kind != ((cmd_op == 2'd2) ? 2'd3 : 2'd2)) begin
          report($sformatf("command job kind %0d context %0d, command op %0d context %0d",
                           job_kind, job_context, cmd_op, cmd_context));
        end
        if (job_trigger != (job_kind == 2'd2)) begin
          report("command job with the wrong trigger");
        end
        if (job_kind == 2'd2 && (!slot_was_taken || job_slot != taken_slot)) begin
          report("copy job without its slot");
        end
      end else begin
        automatic int index = int'(job_data[15:0]);
        if (cmd_ready) begin
          report("cmd_ready with an input job");
        end
        if (index >= item_count || !item[index].accepted || item[index].issued) begin
          report($sformatf("job for item %0d that is not waiting", index));
        end else begin
          automatic int p = item[index].port;
          automatic bit expect_trigger = would_trigger(index);
          if (job_data != item[index].data || job_context != 6'(item[index].context_id)
              || int'(job_kind) != p) begin
            report($sformatf("job for item %0d has the wrong kind, context or data", index));
          end
          if (item[index].context_id >= CONTEXTS) begin
            report($sformatf("job for dropped item %0d", index));
          end
          if (job_rank != 3'(model_rank[item[index].context_id])) begin
            report($sformatf("item %0d rank %0d, expected %0d", index, job_rank, model_rank[item[index].context_id]));
          end
          if (model_counts_known && job_trigger != expect_trigger) begin
            report($sformatf("item %0d trigger %0d, expected %0d", index, job_trigger, expect_trigger));
          end
          if (job_trigger && (!slot_was_taken || job_slot != taken_slot)) begin
            report($sformatf("triggering item %0d without its slot", index));
          end

          // Older inputs still waiting may only be held ones of other contexts
          for (int older = 0; older < item_count; older++) begin
            if (item[older].accepted && !item[older].issued && item[older].context_id < CONTEXTS
                && item[older].order < item[index].order) begin
              if (item[older].port == p) begin
                report($sformatf("item %0d overtakes item %0d of its own port", index, older));
              end else if (item[older].context_id == item[index].context_id) begin
                report($sformatf("item %0d overtakes item %0d of its context", index, older));
              end else if (!(would_trigger(older) && !decision_slot_free) && !older_behind_held(older, index)) begin
                report($sformatf("item %0d overtakes item %0d, which was not held", index, older));
              end else begin
                bypasses++;
              end
            end
          end

          if (p == SNAPSHOT && trigger_count != 8'd0) begin
            model_count[item[index].context_id] = expect_trigger ? 0 : model_count[item[index].context_id] + 1;
          end
          item[index].issued = 1'b1;
          issued_inputs++;
        end
      end
    end
  end

  // An older input behind a held head of its own port may wait as well
  function automatic bit older_behind_held(input int older, input int index);
    for (int head = 0; head < item_count; head++) begin
      if (item[head].accepted && !item[head].issued && item[head].port == item[older].port
          && item[head].order < item[older].order && item[head].context_id < CONTEXTS
          && item[head].context_id != item[index].context_id
          && would_trigger(head) && !decision_slot_free) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Drop checker
  // A dropped input leaves at most two cycles after it reached its port head,
  // and of two dropped heads the older one leaves first.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        automatic int index = int'(u_dut.head_data[p][15:0]);
        automatic int other = int'(u_dut.head_data[1 - p][15:0]);
        if (u_dut.head_dropped[p]) begin
          if (index >= item_count || !item[index].accepted || item[index].dropped
              || item[index].context_id < CONTEXTS || item[index].port != p) begin
            report($sformatf("port %0d head holds item %0d, which is not a waiting dropped input", p, index));
          end else begin
            if (item[index].head_cycle < 0) begin
              item[index].head_cycle = cycle;
            end
            if (cycle - item[index].head_cycle > longest_drop_wait) begin
              longest_drop_wait = cycle - item[index].head_cycle;
            end
            if (cycle - item[index].head_cycle == 3) begin
              report($sformatf("dropped item %0d waits at its head for 3 cycles", index));
            end
          end
        end
        if (u_dut.drop_pop[p] && index < item_count) begin
          if (u_dut.head_dropped[1 - p] && other < item_count && item[other].order < item[index].order) begin
            report($sformatf("dropped item %0d leaves before the older dropped item %0d", index, other));
          end
          item[index].dropped = 1'b1;
          drops_seen++;
        end
      end
    end
  end

  // Events
  always @(posedge clk) begin
    if (rst_n) begin
      events_snapshot <= events_snapshot + int'(ev_snapshot);
      events_type2    <= events_type2 + int'(ev_type2);
      events_dropped  <= events_dropped + int'(ev_dropped);
    end
  end

  // Commands
  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  task automatic send_command(input int op, input int context_id);
    while (cmd_valid) begin
      @(negedge clk);
    end
    cmd_valid   = 1'b1;
    cmd_op      = 2'(op);
    cmd_context = 6'(context_id);
  endtask

  task automatic write_count(input int context_id, input int value);
    cnt_wr_valid   = 1'b1;
    cnt_wr_context = 6'(context_id);
    cnt_wr_data    = 8'(value);
    @(negedge clk);
    cnt_wr_valid = 1'b0;
    if (context_id < CONTEXTS) begin
      model_count[context_id] = value;
    end
  endtask

  task automatic read_count(input int context_id, output int value);
    cnt_rd_context = 6'(context_id);
    #1;
    value = int'(cnt_rd_data);
  endtask

  task automatic wait_drained(input int limit);
    automatic int waited = 0;
    while (waited < limit && (port_queue[SNAPSHOT].size() != 0 || port_queue[TYPE2].size() != 0
                              || snapshot_valid || type2_valid || cmd_valid || job_valid
                              || u_dut.pending || (|u_dut.gen_port[0].occupied)
                              || (|u_dut.gen_port[1].occupied))) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      report("inputs did not drain");
    end
  endtask

  function automatic bit issued(input int index);
    return item[index].issued;
  endfunction

  // Both items must be done within 20 cycles of their acceptance while the
  // stream on the other port still flows.
  task automatic wait_stream_passed(input int dropped_index, input int valid_index, input int stream_port);
    automatic int waited = 0;
    while (!(item[dropped_index].accepted && item[valid_index].accepted) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!item[dropped_index].accepted || !item[valid_index].accepted) begin
      report("inputs behind the stream were not accepted");
      return;
    end
    waited = 0;
    while (!(item[dropped_index].dropped && item[valid_index].issued) && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (!item[dropped_index].dropped || !item[valid_index].issued) begin
      report($sformatf("items %0d and %0d still wait behind the dropped stream: dropped %0d, issued %0d",
                       dropped_index, valid_index, item[dropped_index].dropped, item[valid_index].issued));
    end
    if (port_queue[stream_port].size() == 0) begin
      report("the dropped stream ended before the check");
    end
  endtask

  // Test sequence
  initial begin
    automatic int index;
    automatic int held_type2;
    automatic int passing;
    automatic int blocked;
    automatic int behind;
    automatic int second;
    automatic int late;
    automatic int count_value;

    cycle               = 0;
    errors              = 0;
    item_count          = 0;
    accept_order        = 0;
    issued_inputs       = 0;
    dropped_offered     = 0;
    events_snapshot     = 0;
    events_type2        = 0;
    events_dropped      = 0;
    drops_seen          = 0;
    longest_drop_wait   = 0;
    bypasses            = 0;
    same_context_blocks = 0;
    commands_taken      = 0;
    model_counts_known  = 1'b1;
    slots_frozen        = 1'b0;
    slot_hold_max       = 200;
    updater_busy_max    = 40;
    for (int c = 0; c < CONTEXTS; c++) begin
      model_count[c] = 0;
      model_rank[c]  = 4;
    end
    scan_en          = 1'b0;
    snapshot_valid   = 1'b0;
    snapshot_data    = '0;
    snapshot_context = '0;
    type2_valid      = 1'b0;
    type2_data       = '0;
    type2_context    = '0;
    type2_layer      = '0;
    ctrl_enable      = 1'b1;
    clear_done       = 1'b0;
    trigger_count    = 8'd0;
    cnt_wr_valid     = 1'b0;
    cnt_wr_context   = '0;
    cnt_wr_data      = '0;
    cnt_rd_context   = '0;
    cmd_valid        = 1'b0;
    cmd_op           = '0;
    cmd_context      = '0;
    release_now      = '0;
    rst_n            = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Ready waits for the post-reset clear and for ENABLE
    repeat (5) @(negedge clk);
    if (snapshot_ready || type2_ready) begin
      report("ready before clear_done");
    end
    clear_done = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (!snapshot_ready || !type2_ready) begin
      report("ready low after clear_done");
    end
    ctrl_enable = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (snapshot_ready || type2_ready) begin
      report("ready high with ENABLE low");
    end
    ctrl_enable = 1'b1;

    // Random traffic on both ports with triggers, holds, drops and commands
    $display("phase random traffic");
    trigger_count = 8'd3;
    for (int c = 0; c < CONTEXTS; c++) begin
      model_rank[c] = int'($urandom_range(4, 1));
    end
    for (int n = 0; n < RANDOM_ITEMS; n++) begin
      automatic int contexts [8] = '{0, 1, 2, 3, 5, 47, 50, 63};
      void'(add_item(SNAPSHOT, contexts[$urandom_range(7, 0)], 0, $urandom_range(3, 0) == 0 ? $urandom_range(40, 0) : 0));
      void'(add_item(TYPE2, contexts[$urandom_range(7, 0)], $urandom_range(3, 0), $urandom_range(3, 0) == 0 ? $urandom_range(40, 0) : 0));
    end
    for (int n = 0; n < 40; n++) begin
      repeat ($urandom_range(400, 100)) @(negedge clk);
      send_command($urandom_range(2, 1), $urandom_range(47, 0));
    end
    wait_drained(200000);

    // Two dropped inputs in one cycle give two events
    $display("phase dropped pair");
    updater_busy_max = 0;
    void'(add_item(SNAPSHOT, 55, 0, 0));
    void'(add_item(TYPE2, 55, 0, 0));
    void'(add_item(SNAPSHOT, 4, 0, 0));
    wait_drained(1000);
    repeat (5) @(negedge clk);
    if (events_dropped != dropped_offered) begin
      report($sformatf("%0d dropped events for %0d dropped inputs", events_dropped, dropped_offered));
    end

    // A dropped and a valid Type II input behind a stream of dropped snapshots
    $display("phase dropped snapshot stream");
    trigger_count = 8'd0;
    model_rank[3] = 4;
    for (int n = 0; n < 400; n++) begin
      void'(add_item(SNAPSHOT, $urandom_range(63, 48), 0, 0));
    end
    repeat (100) @(negedge clk);
    index   = add_item(TYPE2, 50, 0, 0);
    passing = add_item(TYPE2, 3, 0, 0);
    wait_stream_passed(index, passing, SNAPSHOT);
    wait_drained(2000);

    // A valid and a dropped snapshot behind a stream of dropped Type II inputs
    $display("phase dropped Type II stream");
    for (int n = 0; n < 400; n++) begin
      void'(add_item(TYPE2, $urandom_range(63, 48), $urandom_range(3, 0), 0));
    end
    repeat (100) @(negedge clk);
    passing = add_item(SNAPSHOT, 4, 0, 0);
    index   = add_item(SNAPSHOT, 61, 0, 0);
    wait_stream_passed(index, passing, TYPE2);
    wait_drained(2000);
    repeat (5) @(negedge clk);
    if (events_dropped != dropped_offered || drops_seen != dropped_offered) begin
      report($sformatf("%0d dropped events and %0d drops for %0d dropped inputs", events_dropped, drops_seen, dropped_offered));
    end

    // Hold rule with all slots taken
    $display("phase hold rule");
    trigger_count = 8'd0;
    take_all_slots();
    model_rank[5] = 1;
    model_rank[7] = 4;
    model_rank[8] = 4;
    held_type2 = add_item(TYPE2, 5, 0, 0);
    repeat (3) @(negedge clk);
    passing = add_item(SNAPSHOT, 6, 0, 0);
    repeat (3) @(negedge clk);
    blocked = add_item(SNAPSHOT, 5, 0, 0);
    repeat (3) @(negedge clk);
    behind = add_item(TYPE2, 8, 1, 0);
    send_command(2, 10);
    repeat (100) @(negedge clk);
    send_command(1, 11);
    repeat (100) @(negedge clk);
    if (!issued(passing)) begin
      report("the other port stopped behind a held input");
    end
    if (issued(held_type2) || issued(blocked) || issued(behind)) begin
      report("an input went while the held input waits");
    end
    if (!cmd_valid) begin
      report("a compute command went with no slot free");
    end
    release_slot(0);
    repeat (100) @(negedge clk);
    release_slot(1);
    repeat (100) @(negedge clk);
    if (!issued(held_type2) || !issued(blocked) || !issued(behind)) begin
      report("inputs still wait after slots were freed");
    end
    if (cmd_valid) begin
      report("the compute command still waits after slots were freed");
    end

    // A held head with a second entry of the younger head's context behind it
    $display("phase hold rule, second entry");
    take_all_slots();
    held_type2 = add_item(TYPE2, 5, 0, 0);
    @(negedge clk);
    second = add_item(TYPE2, 7, 1, 0);
    repeat (3) @(negedge clk);
    late = add_item(SNAPSHOT, 7, 0, 0);
    repeat (3) @(negedge clk);
    passing = add_item(SNAPSHOT, 9, 0, 0);
    repeat (100) @(negedge clk);
    if (issued(late) || issued(passing)) begin
      report("a younger input of a waiting context went ahead");
    end
    release_slot(0);
    repeat (100) @(negedge clk);
    if (!issued(held_type2) || !issued(second) || !issued(late) || !issued(passing)) begin
      report("inputs still wait after a slot was freed");
    end

    // A held snapshot lets the Type II port flow
    $display("phase held snapshot");
    take_all_slots();
    trigger_count = 8'd2;
    write_count(11, 1);
    index   = add_item(SNAPSHOT, 11, 0, 0);
    repeat (3) @(negedge clk);
    passing = add_item(TYPE2, 12, 0, 0);
    model_rank[12] = 4;
    repeat (60) @(negedge clk);
    if (issued(index) || !issued(passing)) begin
      report("held snapshot did not let the Type II port flow");
    end
    slots_frozen = 1'b0;
    release_all_slots();
    wait_drained(1000);
    read_count(11, count_value);
    if (count_value != 0) begin
      report($sformatf("count of context 11 is %0d after its trigger", count_value));
    end

    // Count writes against the increment
    $display("phase count collisions");
    trigger_count = 8'd10;
    model_counts_known = 1'b0;
    begin
      automatic int target [4] = '{20, 21, 22, 23};
      automatic int start [4]  = '{3, 9, 4, 4};
      automatic int value [4]  = '{7, 5, 0, 8};
      // write in the cycle of the job choice, none, or in the cycle after
      automatic int offset [4] = '{0, 0, -1, 1};
      automatic int expect_count [4] = '{7, 5, 5, 8};
      automatic bit expect_trigger [4] = '{1'b0, 1'b1, 1'b0, 1'b0};
      for (int t = 0; t < 4; t++) begin
        automatic bit seen = 1'b0;
        automatic bit trigger_seen = 1'b0;
        write_count(target[t], start[t]);
        void'(add_item(SNAPSHOT, target[t], 0, 0));
        for (int wait_cycles = 0; wait_cycles < 100 && !seen; wait_cycles++) begin
          @(negedge clk);
          #1;
          if (u_dut.decide_snapshot && int'(u_dut.head_context[SNAPSHOT]) == target[t]) begin
            seen = 1'b1;
            if (offset[t] == 0) begin
              write_count(target[t], value[t]);
            end else if (offset[t] > 0) begin
              @(negedge clk);
              write_count(target[t], value[t]);
            end
          end
        end
        if (!seen) begin
          report($sformatf("no job for context %0d", target[t]));
        end
        for (int wait_cycles = 0; wait_cycles < 10 && !job_valid; wait_cycles++) begin
          @(negedge clk);
        end
        trigger_seen = job_trigger;
        wait_drained(200);
        read_count(target[t], count_value);
        if (count_value != expect_count[t] || trigger_seen != expect_trigger[t]) begin
          report($sformatf("context %0d count %0d trigger %0d, expected %0d %0d", target[t],
                           count_value, trigger_seen, expect_count[t], expect_trigger[t]));
        end
      end
    end
    trigger_count = 8'd0;
    write_count(24, 4);
    void'(add_item(SNAPSHOT, 24, 0, 0));
    wait_drained(200);
    read_count(24, count_value);
    if (count_value != 4) begin
      report("a snapshot changed the count with TRIGGER_COUNT zero");
    end
    read_count(50, count_value);
    if (count_value != 0) begin
      report("count read of context 50 is not zero");
    end

    repeat (20) @(negedge clk);
    if (events_snapshot + events_type2 != issued_inputs) begin
      report($sformatf("%0d input events for %0d input jobs", events_snapshot + events_type2, issued_inputs));
    end
    for (int n = 0; n < item_count; n++) begin
      if (item[n].context_id < CONTEXTS && !item[n].issued) begin
        report($sformatf("item %0d never issued", n));
      end
    end
    if (bypasses == 0 || same_context_blocks == 0) begin
      report($sformatf("hold rule not exercised: %0d bypasses, %0d same-context blocks", bypasses, same_context_blocks));
    end

    $display("items %0d, input jobs %0d, commands %0d, dropped %0d, longest drop wait %0d, held inputs passed %0d, same-context blocks %0d",
             item_count, issued_inputs, commands_taken, events_dropped, longest_drop_wait, bypasses, same_context_blocks);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("errors %0d", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
