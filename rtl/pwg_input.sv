// Input stage. Each input port has a two-entry skid buffer whose entries keep
// their acceptance order against the other port, so the stage can hand the
// updater the oldest input first. An input that would trigger while no shadow
// slot is free waits at its port head, and the other port goes on except for
// an input of the same context. Commands from the register queue are taken in
// turn with the inputs, and the stage keeps the per-context snapshot counts.
module pwg_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         snapshot_valid,
  output logic         snapshot_ready,
  input  logic [255:0] snapshot_data,
  input  logic [5:0]   snapshot_context,

  input  logic         type2_valid,
  output logic         type2_ready,
  input  logic [255:0] type2_data,
  input  logic [5:0]   type2_context,
  input  logic [1:0]   type2_layer,

  input  logic         ctrl_enable,
  input  logic         clear_done,
  input  logic [7:0]   trigger_count,
  input  logic [143:0] rank_table,

  input  logic         cnt_wr_valid,
  input  logic [5:0]   cnt_wr_context,
  input  logic [7:0]   cnt_wr_data,
  input  logic [5:0]   cnt_rd_context,
  output logic [7:0]   cnt_rd_data,

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_op,
  input  logic [5:0]   cmd_context,
  output logic         cmd_ready,

  input  logic         slot_free,
  input  logic [1:0]   slot_free_id,
  output logic         slot_take,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [1:0]   job_kind,
  output logic [5:0]   job_context,
  output logic [255:0] job_data,
  output logic         job_trigger,
  output logic [1:0]   job_slot,
  output logic [2:0]   job_rank,

  output logic         ev_snapshot,
  output logic         ev_type2,
  output logic         ev_dropped,
  output logic         cmd_waiting
);

  localparam int SNAPSHOT = 0;
  localparam int TYPE2    = 1;
  localparam int CONTEXTS = 48;

  localparam logic [1:0] KIND_SNAPSHOT = 2'd0;
  localparam logic [1:0] KIND_TYPE2    = 2'd1;
  localparam logic [1:0] KIND_COPY     = 2'd2;
  localparam logic [1:0] KIND_CLEAR    = 2'd3;

  localparam logic [1:0] OP_CLEAR = 2'd2;

  localparam logic [1:0] SOURCE_SNAPSHOT = 2'd0;
  localparam logic [1:0] SOURCE_TYPE2    = 2'd1;
  localparam logic [1:0] SOURCE_COMMAND  = 2'd2;

  // Port inputs by index
  logic         in_valid [2];
  logic [255:0] in_data [2];
  logic [5:0]   in_context [2];
  logic [1:0]   in_layer [2];
  logic [1:0]   ready;

  assign in_valid[SNAPSHOT]   = snapshot_valid;
  assign in_data[SNAPSHOT]    = snapshot_data;
  assign in_context[SNAPSHOT] = snapshot_context;
  assign in_layer[SNAPSHOT]   = 2'd0;
  assign in_valid[TYPE2]      = type2_valid;
  assign in_data[TYPE2]       = type2_data;
  assign in_context[TYPE2]    = type2_context;
  assign in_layer[TYPE2]      = type2_layer;

  assign snapshot_ready = ready[SNAPSHOT];
  assign type2_ready    = ready[TYPE2];

  // Buffer traffic of both ports
  logic [1:0]   push;
  logic [1:0]   pop;
  logic [1:0]   take_pop;
  logic [1:0]   drop_pop;
  logic [1:0]   buffer_count [2];
  logic [1:0]   head_present;
  logic [1:0]   head_dropped;
  logic [1:0]   head_oldest;
  logic [5:0]   head_context [2];
  logic [5:0]   second_context [2];
  logic [1:0]   head_order [2];
  logic [1:0]   head_layer [2];
  logic [255:0] head_data [2];

  assign pop = take_pop | drop_pop;

  // Skid buffers
  for (genvar p = 0; p < 2; p++) begin : gen_port
    localparam int OTHER = 1 - p;

    logic [1:0]   occupied;
    logic [1:0]   occupied_next;
    logic         write_pointer;
    logic         read_pointer;
    logic [1:0]   order [2];
    logic [1:0]   order_at_push;
    logic [255:0] entry_data [2];
    logic [5:0]   entry_context [2];
    logic [1:0]   entry_layer [2];

    assign push[p]         = in_valid[p] && ready[p];
    assign buffer_count[p] = {1'b0, occupied[0]} + {1'b0, occupied[1]};

    // A new entry is younger than every entry left in the other port, and
    // also than the other port's same-cycle input unless this is the snapshot.
    assign order_at_push = buffer_count[OTHER] - {1'b0, pop[OTHER]}
                         + ((p == TYPE2) ? {1'b0, push[OTHER]} : 2'd0);

    for (genvar i = 0; i < 2; i++) begin : gen_entry
      logic entry_clk;

      assign occupied_next[i] = (occupied[i] && !(pop[p] && read_pointer == 1'(i)))
                             || (push[p] && write_pointer == 1'(i));

      // Older entries still in the other port
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          order[i] <= 2'd0;
        end else if (push[p] && write_pointer == 1'(i)) begin
          order[i] <= order_at_push;
        end else if (occupied[i] && pop[OTHER] && order[i] != 2'd0) begin
          order[i] <= order[i] - 2'd1;
        end
      end

      // A free entry follows the port bus, so it holds the input that fills it.
      pwg_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (!occupied[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [255:0] data_q;
      logic [5:0]   context_q;
      logic [1:0]   layer_q;

      always_ff @(posedge entry_clk) begin
        data_q    <= in_data[p];
        context_q <= in_context[p];
        layer_q   <= in_layer[p];
      end

      assign entry_data[i]    = data_q;
      assign entry_context[i] = context_q;
      assign entry_layer[i]   = layer_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied      <= 2'b00;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
        ready[p]      <= 1'b0;
      end else begin
        occupied      <= occupied_next;
        write_pointer <= write_pointer ^ push[p];
        read_pointer  <= read_pointer ^ pop[p];
        ready[p]      <= ctrl_enable && clear_done && !(&occupied_next);
      end
    end

    // Port head
    assign head_present[p]   = occupied[read_pointer];
    assign head_context[p]   = entry_context[read_pointer];
    assign second_context[p] = entry_context[!read_pointer];
    assign head_order[p]     = order[read_pointer];
    assign head_layer[p]     = entry_layer[read_pointer];
    assign head_data[p]      = entry_data[read_pointer];
    assign head_dropped[p]   = head_present[p] && (head_context[p][5:4] == 2'b11);
    assign head_oldest[p]    = head_present[p] && (head_order[p] == 2'd0);
  end

  // Dropped contexts, one per cycle so that each gets its own event
  // When both heads are dropped the older one goes first. A dropped head never
  // waits for a valid head, so neither port can starve the other.
  assign drop_pop[TYPE2]    = head_dropped[TYPE2] && (!head_dropped[SNAPSHOT] || head_oldest[TYPE2]);
  assign drop_pop[SNAPSHOT] = head_dropped[SNAPSHOT] && !drop_pop[TYPE2];

  // Snapshot counts
  logic [7:0] count [CONTEXTS];
  logic [7:0] head_count;
  logic [8:0] head_count_next;
  logic       snapshot_trigger;
  logic       snapshot_counts;

  assign head_count       = (head_context[SNAPSHOT] < 6'(CONTEXTS)) ? count[head_context[SNAPSHOT]] : 8'd0;
  assign head_count_next  = {1'b0, head_count} + 9'd1;
  assign snapshot_counts  = trigger_count != 8'd0;
  assign snapshot_trigger = snapshot_counts && (head_count_next >= {1'b0, trigger_count});

  assign cnt_rd_data = (cnt_rd_context < 6'(CONTEXTS)) ? count[cnt_rd_context] : 8'd0;

  // Type II trigger
  logic [1:0] head_rank;
  logic       type2_trigger;

  // ranks 1 to 4 differ in their low two bits, so layer + 1 is compared there
  assign head_rank     = rank_table[3 * head_context[TYPE2] +: 2];
  assign type2_trigger = (head_layer[TYPE2] + 2'd1) == head_rank;

  // Hold rule
  logic [1:0] trigger;
  logic [1:0] held;
  logic [1:0] eligible;
  logic       older_port;
  logic       younger_port;
  logic       same_context;
  logic       input_choice;
  logic       input_port;

  assign trigger[SNAPSHOT] = snapshot_trigger;
  assign trigger[TYPE2]    = type2_trigger;
  assign held              = head_present & ~head_dropped & trigger & {2{!slot_free}};
  assign eligible          = head_present & ~head_dropped & ~held;

  assign older_port   = head_oldest[TYPE2];
  assign younger_port = !older_port;

  // The younger head passes a held one only if no older input of its context
  // waits in the other port, which may hold a second entry behind the head.
  assign same_context = (head_context[younger_port] == head_context[older_port])
                     || (head_order[younger_port] == 2'd2
                         && head_context[younger_port] == second_context[older_port]);

  always_comb begin
    input_choice = 1'b0;
    input_port   = older_port;
    if (eligible[older_port]) begin
      input_choice = 1'b1;
    end else if (held[older_port] && eligible[younger_port] && !same_context) begin
      input_choice = 1'b1;
      input_port   = younger_port;
    end
  end

  // Job choice, commands and inputs in turn
  logic       stage_idle;
  logic       command_choice;
  logic       command_turn;
  logic       decide;
  logic       decide_command;
  logic       pending;
  logic [1:0] job_source;
  logic       take;

  assign stage_idle     = !pending && !job_valid;
  assign command_choice = cmd_valid && (cmd_op == OP_CLEAR || slot_free);
  assign decide_command = stage_idle && command_choice && (command_turn || !input_choice);
  assign decide         = stage_idle && (command_choice || input_choice);
  assign take           = job_valid && job_ready;

  assign take_pop[SNAPSHOT] = take && job_source == SOURCE_SNAPSHOT;
  assign take_pop[TYPE2]    = take && job_source == SOURCE_TYPE2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_turn <= 1'b0;
    end else if (decide) begin
      command_turn <= !decide_command;
    end
  end

  // Job registers
  // The job waits one cycle after the choice, in which it takes its slot, so
  // that slot_take and the slot id it names are seen in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      pending   <= decide;
      job_valid <= pending || (job_valid && !job_ready);
    end
  end

  // The rank is read in the choice cycle, where a Type II trigger compares
  // against it. Read a cycle later, a RANK write in between let a vector
  // trigger at the old rank and compute at the new one.
  always_ff @(posedge clk) begin
    if (decide_command) begin
      job_source  <= SOURCE_COMMAND;
      job_kind    <= (cmd_op == OP_CLEAR) ? KIND_CLEAR : KIND_COPY;
      job_context <= cmd_context;
      job_trigger <= cmd_op != OP_CLEAR;
      job_rank    <= rank_table[3 * cmd_context +: 3];
    end else if (decide && input_port == 1'(TYPE2)) begin
      job_source  <= SOURCE_TYPE2;
      job_kind    <= KIND_TYPE2;
      job_context <= head_context[TYPE2];
      job_trigger <= type2_trigger;
      job_rank    <= rank_table[3 * head_context[TYPE2] +: 3];
    end else if (decide) begin
      job_source  <= SOURCE_SNAPSHOT;
      job_kind    <= KIND_SNAPSHOT;
      job_context <= head_context[SNAPSHOT];
      job_trigger <= snapshot_trigger;
      job_rank    <= rank_table[3 * head_context[SNAPSHOT] +: 3];
    end
    if (pending) begin
      job_slot <= slot_free_id;
    end
  end

  assign slot_take = pending && job_trigger;
  assign job_data  = (job_source == SOURCE_TYPE2) ? head_data[TYPE2] : head_data[SNAPSHOT];
  assign cmd_ready = take && job_source == SOURCE_COMMAND;

  // Count update
  // The new count is written in the cycle after the choice to keep the choice
  // logic short. A register write in the choice cycle itself has landed by
  // then and must still win, so it cancels the step.
  logic       decide_snapshot;
  logic       count_step;
  logic       count_collided;
  logic [7:0] count_update;

  assign decide_snapshot = decide && !decide_command && input_port == 1'(SNAPSHOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_step     <= 1'b0;
      count_collided <= 1'b0;
    end else begin
      count_step     <= decide_snapshot && snapshot_counts;
      count_collided <= cnt_wr_valid && cnt_wr_context == head_context[SNAPSHOT];
    end
  end

  always_ff @(posedge clk) begin
    if (decide_snapshot) begin
      count_update <= snapshot_trigger ? 8'd0 : head_count_next[7:0];
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[c] <= 8'd0;
      end else if (cnt_wr_valid && cnt_wr_context == 6'(c)) begin
        count[c] <= cnt_wr_data;
      end else if (count_step && !count_collided && job_context == 6'(c)) begin
        count[c] <= count_update;
      end
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_snapshot <= 1'b0;
      ev_type2    <= 1'b0;
      ev_dropped  <= 1'b0;
      cmd_waiting <= 1'b0;
    end else begin
      ev_snapshot <= take_pop[SNAPSHOT];
      ev_type2    <= take_pop[TYPE2];
      ev_dropped  <= |drop_pop;
      cmd_waiting <= cmd_valid && !cmd_ready;
    end
  end

endmodule
