// Sixteen-entry issue window with wakeup, per-lane oldest-first select and eviction.
module iw_window
  import tonsberg_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_pin,       // checks only: the raw reset, high from power-up
  input  logic              flush,
  input  logic              scan_en,

  // SCOREBOARD CLEAR
  input  logic [GROUP-1:0]  sb_clear_valid,
  input  logic [TAG_W-1:0]  sb_clear_tag [GROUP],

  // DRAIN
  input  logic [LINE_W-1:0] active_line,
  input  logic              drain_valid,
  input  logic [LINE_W-1:0] drain_line,
  input  logic [SLOTS-1:0]  drain_mask,
  input  logic [SLOTS-1:0]  drain_late,
  input  slot_t             drain_slot [SLOTS],
  output logic              drain_accept,

  // REPLAY QUEUE
  input  logic [5:0]        replay_free,
  output logic              evict_valid,
  output slot_t             evict_slot,

  // SELECT STAGE
  output logic [LANES-1:0]  select_valid,
  output logic [LANES-1:0]  select_preread,
  output logic [LANES-1:0]  select_hold_a,
  output logic [LANES-1:0]  select_hold_b,
  output slot_t             select_slot [LANES],
  output logic [LINE_W-1:0] select_age [LANES],
  input  logic [LANES-1:0]  port_lost,

  // WRITEBACK STAGE 1
  input  logic [LANES-1:0]  wb1_valid,
  input  logic [5:0]        wb1_index [LANES],

  // EVENTS
  output logic              event_evict
);

  localparam int PAIRS = WINDOW * (WINDOW - 1) / 2;
  localparam int STALL_LIMIT = 16;

  // Position of the pair (i, j), i < j, in the upper triangle of the age matrix.
  function automatic int pair_index(input int i, input int j);
    return i * WINDOW - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // ENTRIES
  logic [WINDOW-1:0] entry_valid;
  logic [WINDOW-1:0] entry_flight;     // selected, now in PRT
  logic [WINDOW-1:0] entry_preread_done;     // pre-read done, the lane's hold register is live
  logic [WINDOW-1:0] entry_ready_a;
  logic [WINDOW-1:0] entry_ready_b;
  slot_t             entry_slot [WINDOW];
  logic [LINE_W-1:0] entry_age [WINDOW];
  logic [WINDOW-1:0] entry_needs_preread;      // two bank sources in one bank, needs a pre-read pass
  logic [WINDOW-1:0] entry_wait;       // placed to read one line late, not selectable in its line's read cycle

  // Bit pair_index(i, j) is set when entry i is older than entry j.
  logic [PAIRS-1:0]  older_bits;

  logic [4:0]        free_count;       // free entries, less those released in the last cycle
  logic [2:0]        released_count;   // entries that left at the end of the last PRT
  logic [4:0]        stall_count;
  logic              armed;

  logic [LANES-1:0]  select_hinted;    // the selection can be cancelled at XBR and replayed
  logic [2:0]        demand_read;      // hinted selections now in RD
  logic [3:0]        demand_later;     // hinted selections now in RD and XBR

  function automatic logic older(input int i, input int j);
    if (i < j) begin
      return older_bits[pair_index(i, j)];
    end
    return ~older_bits[pair_index(j, i)];
  endfunction

  function automatic logic [2:0] count_lanes(input logic [LANES-1:0] bits);
    logic [2:0] sum;
    sum = '0;
    for (int k = 0; k < LANES; k++) begin
      sum = sum + 3'(bits[k]);
    end
    return sum;
  endfunction

  // SCOREBOARD
  logic [TAG_W-1:0]   read_tag [2 * SLOTS];
  logic [2*SLOTS-1:0] read_written;
  logic [63:0]        written [LANES];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_tag[2 * s] = drain_slot[s].tag_a;
      read_tag[2 * s + 1] = drain_slot[s].tag_b;
    end
  end

  iw_scoreboard u_scoreboard (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .sb_clear_valid (sb_clear_valid),
    .sb_clear_tag   (sb_clear_tag),
    .wb1_valid      (wb1_valid),
    .wb1_index      (wb1_index),
    .read_tag       (read_tag),
    .read_written   (read_written),
    .written        (written)
  );

  // DRAINED SLOTS
  logic [SLOTS-1:0]  slot_ready_a;
  logic [SLOTS-1:0]  slot_ready_b;
  logic [SLOTS-1:0]  slot_needs_preread;
  logic [LINE_W-1:0] line_next;

  assign line_next = drain_line + LINE_W'(1);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready_a[s] = ~drain_slot[s].used_a | drain_slot[s].hint_a | read_written[2 * s];
      slot_ready_b[s] = ~drain_slot[s].used_b | drain_slot[s].hint_b | read_written[2 * s + 1];
      slot_needs_preread[s] = drain_slot[s].used_a & drain_slot[s].used_b
                    & ~drain_slot[s].hint_a & ~drain_slot[s].hint_b
                    & (drain_slot[s].tag_a[8:6] == drain_slot[s].tag_b[8:6])
                    & (drain_slot[s].tag_a[5:0] != drain_slot[s].tag_b[5:0]);
    end
  end

  // FIT
  // The free count is kept in two registers so that port_lost, which arrives late
  // in PRT, only reaches a small count and never the accept path.
  logic [4:0] free_total;
  logic [3:0] mask_count;
  logic       fits;

  assign free_total = free_count + 5'(released_count);

  always_comb begin
    mask_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      mask_count = mask_count + 4'(drain_mask[s]);
    end
  end

  assign fits = 5'(mask_count) <= free_total;
  assign drain_accept = drain_valid & fits & ~flush & ~reset;

  // ALLOCATION
  // Slot s takes the free entry whose rank among the free entries equals the
  // number of valid slots below s. Ranks are summed in groups of four entries.
  logic [WINDOW-1:0] entry_free;
  logic [3:0]        free_rank [WINDOW];
  logic [2:0]        group_count [WINDOW / 4];
  logic [3:0]        group_base [WINDOW / 4];
  logic [2:0]        slot_rank [SLOTS];
  logic [SLOTS-1:0]  assign_slot [WINDOW];
  logic [WINDOW-1:0] insert;
  logic [WINDOW-1:0] insert_late;

  assign entry_free = ~entry_valid;

  always_comb begin
    for (int g = 0; g < WINDOW / 4; g++) begin
      group_count[g] = 3'(entry_free[4 * g]) + 3'(entry_free[4 * g + 1])
                     + 3'(entry_free[4 * g + 2]) + 3'(entry_free[4 * g + 3]);
    end
    group_base[0] = '0;
    group_base[1] = 4'(group_count[0]);
    group_base[2] = 4'(group_count[0]) + 4'(group_count[1]);
    group_base[3] = 4'(group_count[0]) + 4'(group_count[1]) + 4'(group_count[2]);
    for (int g = 0; g < WINDOW / 4; g++) begin
      free_rank[4 * g] = group_base[g];
      free_rank[4 * g + 1] = group_base[g] + 4'(entry_free[4 * g]);
      free_rank[4 * g + 2] = group_base[g] + 4'(entry_free[4 * g]) + 4'(entry_free[4 * g + 1]);
      free_rank[4 * g + 3] = group_base[g] + 4'(entry_free[4 * g]) + 4'(entry_free[4 * g + 1])
                           + 4'(entry_free[4 * g + 2]);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_rank[s] = '0;
      for (int b = 0; b < s; b++) begin
        slot_rank[s] = slot_rank[s] + 3'(drain_mask[b]);
      end
    end
    for (int e = 0; e < WINDOW; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        assign_slot[e][s] = drain_mask[s] & entry_free[e] & (free_rank[e] == {1'b0, slot_rank[s]});
      end
      insert[e] = drain_accept & (|assign_slot[e]);
      insert_late[e] = |(assign_slot[e] & drain_late);
    end
  end

  // ENTRY IMAGES
  slot_t             image_slot [WINDOW];
  logic [LINE_W-1:0] image_age [WINDOW];
  logic [WINDOW-1:0] image_needs_preread;
  logic [WINDOW-1:0] image_ready_a;
  logic [WINDOW-1:0] image_ready_b;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      image_slot[e] = '0;
      image_needs_preread[e] = 1'b0;
      image_ready_a[e] = 1'b0;
      image_ready_b[e] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        image_slot[e] = image_slot[e] | ({$bits(slot_t){assign_slot[e][s]}} & drain_slot[s]);
        image_needs_preread[e] = image_needs_preread[e] | (assign_slot[e][s] & slot_needs_preread[s]);
        image_ready_a[e] = image_ready_a[e] | (assign_slot[e][s] & slot_ready_a[s]);
        image_ready_b[e] = image_ready_b[e] | (assign_slot[e][s] & slot_ready_b[s]);
      end
      image_age[e] = insert_late[e] ? line_next : drain_line;
    end
  end

  // WAKEUP
  logic [WINDOW-1:0] wake_a;
  logic [WINDOW-1:0] wake_b;
  logic [WINDOW-1:0] ready_a_now;
  logic [WINDOW-1:0] ready_b_now;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      wake_a[e] = 1'b0;
      wake_b[e] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        wake_a[e] = wake_a[e] | (wb1_valid[k] & (entry_slot[e].tag_a == TAG_W'({3'(k), wb1_index[k]})));
        wake_b[e] = wake_b[e] | (wb1_valid[k] & (entry_slot[e].tag_b == TAG_W'({3'(k), wb1_index[k]})));
      end
    end
  end

  assign ready_a_now = entry_ready_a | wake_a;
  assign ready_b_now = entry_ready_b | wake_b;

  // LANE STATE
  logic [LANES-1:0]  lane_hot [WINDOW];
  logic [WINDOW-1:0] waiting;
  logic [WINDOW-1:0] hinted;
  logic [WINDOW-1:0] lost;
  logic [WINDOW-1:0] preread_flight;   // pre-read pass in PRT
  logic [WINDOW-1:0] issue_pass_request;
  logic [LANES-1:0]  lane_busy;        // a pre-read is outstanding in the lane
  logic [LANES-1:0]  lane_issue_flight; // an issue pass is in PRT
  logic [LANES-1:0]  lane_issue_pass;
  logic [LANES-1:0]  lane_follow;      // the issue pass follows a pre-read pass now in PRT
  logic [LANES-1:0]  lane_allowed;     // the replay queue can take one more selection
  logic [4:0]        demand;

  assign demand = 5'(count_lanes(select_valid & select_hinted)) + 5'(demand_later);

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      for (int k = 0; k < LANES; k++) begin
        lane_hot[e][k] = entry_slot[e].lane == LANE_W'(k);
      end
      waiting[e] = entry_valid[e] & ~entry_flight[e] & ~entry_preread_done[e];
      hinted[e] = (entry_slot[e].used_a & entry_slot[e].hint_a) | (entry_slot[e].used_b & entry_slot[e].hint_b);
      lost[e] = |(port_lost & lane_hot[e]);
      preread_flight[e] = entry_valid[e] & entry_needs_preread[e] & ~entry_preread_done[e] & entry_flight[e];
      issue_pass_request[e] = (entry_valid[e] & entry_preread_done[e] & ~entry_flight[e]) | preread_flight[e];
    end
    lane_busy = '0;
    lane_issue_flight = '0;
    lane_issue_pass = '0;
    lane_follow = '0;
    for (int e = 0; e < WINDOW; e++) begin
      if (entry_valid[e] && entry_needs_preread[e] && (entry_preread_done[e] != entry_flight[e])) begin
        lane_busy = lane_busy | lane_hot[e];
      end
      if (entry_valid[e] && entry_preread_done[e] && entry_flight[e]) begin
        lane_issue_flight = lane_issue_flight | lane_hot[e];
      end
      if (issue_pass_request[e]) begin
        lane_issue_pass = lane_issue_pass | lane_hot[e];
      end
      if (preread_flight[e]) begin
        lane_follow = lane_follow | lane_hot[e];
      end
    end
    // Lane k counts itself and every lower lane as selecting in this cycle, plus
    // one eviction, on top of the selections still before XBR.
    for (int k = 0; k < LANES; k++) begin
      lane_allowed[k] = 7'(replay_free) >= 7'(demand) + 7'(k + 2);
    end
  end

  // SELECT
  // Issue passes go first in their lane. Otherwise the oldest requester of each
  // lane wins, from the age matrix, with no priority chain.
  // An issue pass is selected in the cycle after its pre-read pass, while the
  // pre-read is still in PRT, so it reads one line later as the allocator claimed.
  // If the pre-read loses its port, the issue pass is dropped at the select
  // register and the entry waits again.
  // A lane takes its next pre-read once the last issue pass is in PRT. The new
  // pre-read writes the hold register a cycle after that pass reads it, but if
  // the pass loses its port it needs the hold register again, so the new
  // pre-read is dropped at the select register as well.
  logic [WINDOW-1:0] request;
  logic [WINDOW-1:0] win;
  logic [WINDOW-1:0] blocked;
  logic [WINDOW-1:0] preread_dropped;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      request[e] = issue_pass_request[e]
                 | (waiting[e] & ~entry_wait[e] & ready_a_now[e] & ready_b_now[e]
                    & (~entry_needs_preread[e] | ~(|(lane_busy & lane_hot[e])))
                    & (~hinted[e] | (|(lane_allowed & lane_hot[e]))));
    end
    for (int e = 0; e < WINDOW; e++) begin
      blocked[e] = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        if (j != e) begin
          blocked[e] = blocked[e] | (request[j] & (lane_hot[j] == lane_hot[e]) & older(j, e));
        end
      end
      win[e] = request[e] & (issue_pass_request[e] | (~(|(lane_issue_pass & lane_hot[e])) & ~blocked[e]));
    end
    for (int e = 0; e < WINDOW; e++) begin
      preread_dropped[e] = win[e] & entry_needs_preread[e] & ~issue_pass_request[e]
                         & (|(lane_issue_flight & lane_hot[e])) & lost[e];
    end
  end

  logic [LANES-1:0]  lane_select;
  slot_t             next_slot [LANES];
  logic [LINE_W-1:0] next_age [LANES];
  logic [LANES-1:0]  next_preread;
  logic [LANES-1:0]  next_hold;
  logic [LANES-1:0]  next_hinted;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_select[k] = 1'b0;
      next_slot[k] = '0;
      next_age[k] = '0;
      next_preread[k] = 1'b0;
      next_hold[k] = 1'b0;
      next_hinted[k] = 1'b0;
      for (int e = 0; e < WINDOW; e++) begin
        if (win[e] && lane_hot[e][k]) begin
          lane_select[k] = 1'b1;
          next_slot[k] = next_slot[k] | entry_slot[e];
          next_age[k] = next_age[k] | entry_age[e];
          next_preread[k] = next_preread[k] | (entry_needs_preread[e] & ~issue_pass_request[e]);
          next_hold[k] = next_hold[k] | issue_pass_request[e];
          next_hinted[k] = next_hinted[k] | hinted[e];
        end
      end
    end
  end

  // SELECT STAGE REGISTER
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      select_valid <= '0;
      select_preread <= '0;
      select_hold_a <= '0;
      select_hinted <= '0;
    end else begin
      select_valid <= lane_select & ~(lane_follow & port_lost) & ~(next_preread & lane_issue_flight & port_lost);
      select_preread <= next_preread;
      select_hold_a <= next_hold;
      select_hinted <= next_hinted;
    end
  end

  // The lane field of a selection is the lane itself, so it is not stored.
  for (genvar k = 0; k < LANES; k++) begin : g_select
    logic                        gated_clk;
    logic [3:0]                  flags_q;
    logic [2*TAG_W+ROB_W-1:0]    fields_q;
    logic [LINE_W-1:0]           age_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_select[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flags_q <= {next_slot[k].used_b, next_slot[k].used_a, next_slot[k].hint_b, next_slot[k].hint_a};
      fields_q <= {next_slot[k].tag_b, next_slot[k].tag_a, next_slot[k].rob};
      age_q <= next_age[k];
    end

    assign select_slot[k] = {flags_q, LANE_W'(k), fields_q};
    assign select_age[k] = age_q;
  end

  // The pre-read always takes source A, so the issue pass never holds source B.
  assign select_hold_b = '0;

  // REPLAY DEMAND
  logic [2:0] demand_survivors;

  assign demand_survivors = count_lanes(select_valid & select_hinted & ~port_lost);

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      demand_read <= '0;
      demand_later <= '0;
    end else begin
      demand_read <= demand_survivors;
      demand_later <= 4'(demand_survivors) + 4'(demand_read);
    end
  end

  // EVICTION
  // After 16 cycles with the line refused and no selection in PRT, the youngest
  // waiting entry leaves each cycle until the line fits. Waiting entries stay
  // selectable while armed, so a micro-op woken during eviction issues on time. The
  // eviction pauses in a cycle in which the youngest waiting entry is ready, which
  // leaves it to the select, so an evicted entry is never in flight as well.
  logic [WINDOW-1:0] youngest;
  logic [WINDOW-1:0] evict;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      youngest[e] = waiting[e];
      for (int j = 0; j < WINDOW; j++) begin
        if (j != e) begin
          youngest[e] = youngest[e] & ~(waiting[j] & older(e, j));
        end
      end
    end
    evict_slot = '0;
    for (int e = 0; e < WINDOW; e++) begin
      evict_slot = evict_slot | ({$bits(slot_t){youngest[e]}} & entry_slot[e]);
    end
  end

  // Armed implies that the same line was refused in the last cycle, so its
  // registered size stands in for drain_mask and keeps the eviction off the
  // drain path.
  logic [3:0] refused_count;

  always_ff @(posedge clk) begin
    refused_count <= mask_count;
  end

  assign armed = stall_count == 5'(STALL_LIMIT);
  assign evict_valid = armed & drain_valid & (5'(refused_count) > free_total) & (|waiting)
                     & ~(|(youngest & ready_a_now & ready_b_now))
                     & (6'(demand) < replay_free) & ~flush & ~reset;
  assign evict = {WINDOW{evict_valid}} & youngest;
  assign event_evict = evict_valid;

  always_ff @(posedge clk) begin
    if (reset || flush || !drain_valid || drain_accept || (|select_valid)) begin
      stall_count <= '0;
    end else if (!armed) begin
      stall_count <= stall_count + 5'd1;
    end
  end

  // FREE COUNT
  logic [LANES-1:0] leaving_lanes;

  assign leaving_lanes = select_valid & ~port_lost & ~select_preread;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      free_count <= 5'(WINDOW);
      released_count <= '0;
    end else begin
      if (drain_accept) begin
        free_count <= free_total - 5'(mask_count);
      end else begin
        free_count <= free_total + 5'(evict_valid);
      end
      released_count <= count_lanes(leaving_lanes);
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      entry_valid <= '0;
      entry_flight <= '0;
      entry_preread_done <= '0;
      entry_wait <= '0;
    end else begin
      entry_wait <= insert & insert_late & ~image_needs_preread;
      entry_flight <= win & ~(preread_flight & lost) & ~preread_dropped;
      for (int e = 0; e < WINDOW; e++) begin
        if (insert[e]) begin
          entry_valid[e] <= 1'b1;
          entry_preread_done[e] <= 1'b0;
        end else if (evict[e]) begin
          entry_valid[e] <= 1'b0;
        end else if (entry_flight[e] && !lost[e]) begin
          if (entry_needs_preread[e] && !entry_preread_done[e]) begin
            entry_preread_done[e] <= 1'b1;
          end else begin
            entry_valid[e] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WINDOW; e++) begin
      if (insert[e]) begin
        entry_ready_a[e] <= image_ready_a[e];
        entry_ready_b[e] <= image_ready_b[e];
      end else begin
        entry_ready_a[e] <= ready_a_now[e];
        entry_ready_b[e] <= ready_b_now[e];
      end
    end
  end

  // ENTRY PAYLOAD
  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic              gated_clk;
    slot_t             slot_q;
    logic [LINE_W-1:0] age_q;
    logic              needs_preread_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (insert[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_q <= image_slot[e];
      age_q <= image_age[e];
      needs_preread_q <= image_needs_preread[e];
    end

    assign entry_slot[e] = slot_q;
    assign entry_age[e] = age_q;
    assign entry_needs_preread[e] = needs_preread_q;
  end

  // AGE MATRIX
  // Lines enter in order, so a new entry is never older than one already in the
  // window. Within one line an entry reading on time is older than a late one,
  // and slots keep their order because ranks grow with the entry index.
  logic             matrix_gated_clk;
  logic [PAIRS-1:0] older_next;

  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      for (int j = i + 1; j < WINDOW; j++) begin
        if (insert[i] && insert[j]) begin
          older_next[pair_index(i, j)] = ~insert_late[i] | insert_late[j];
        end else if (insert[i]) begin
          older_next[pair_index(i, j)] = 1'b0;
        end else if (insert[j]) begin
          older_next[pair_index(i, j)] = 1'b1;
        end else begin
          older_next[pair_index(i, j)] = older_bits[pair_index(i, j)];
        end
      end
    end
  end

  clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (|insert),
    .test_enable (scan_en),
    .gated_clk   (matrix_gated_clk)
  );

  always_ff @(posedge matrix_gated_clk) begin
    older_bits <= older_next;
  end

  // CHECKS
  logic [4:0] free_entries;
  logic [2:0] lane_outstanding [LANES];
  logic [2:0] lane_flight [LANES];

  always_comb begin
    free_entries = '0;
    for (int e = 0; e < WINDOW; e++) begin
      free_entries = free_entries + 5'(entry_free[e]);
    end
    for (int k = 0; k < LANES; k++) begin
      lane_outstanding[k] = '0;
      lane_flight[k] = '0;
      for (int e = 0; e < WINDOW; e++) begin
        lane_outstanding[k] = lane_outstanding[k]
                            + 3'(entry_valid[e] && entry_needs_preread[e] && (entry_preread_done[e] || entry_flight[e]) && lane_hot[e][k]);
        lane_flight[k] = lane_flight[k] + 3'(entry_flight[e] & lane_hot[e][k]);
      end
    end
  end

  // CHECKS
  // Lines waited since insertion count only for the age check below, and have no load.
  logic [LINE_W-1:0] check_line;
  logic [7:0]        check_waited [WINDOW];

  always_ff @(posedge clk) begin
    check_line <= active_line;
    for (int e = 0; e < WINDOW; e++) begin
      if (insert[e]) begin
        check_waited[e] <= '0;
      end else if (active_line != check_line && check_waited[e] != 8'hFF) begin
        check_waited[e] <= check_waited[e] + 8'd1;
      end
    end
  end

  // The registered reset is random before the first edge, so the checks also wait for the pin.
  always_ff @(posedge clk) begin
    if (!reset && !reset_pin) begin
      assert (free_total == free_entries)
        else $error("window free count %0d, free entries %0d", free_total, free_entries);
      assert ((insert & entry_valid) == '0)
        else $error("insertion into an occupied entry");
      assert (!evict_valid || !fits)
        else $error("eviction while the offered line fits");
      for (int k = 0; k < LANES; k++) begin
        assert (lane_outstanding[k] <= 3'd1)
          else $error("lane %0d has %0d pre-reads outstanding", k, lane_outstanding[k]);
        assert (lane_flight[k] == 3'(select_valid[k]))
          else $error("lane %0d selection and entries in flight disagree", k);
      end
      for (int e = 0; e < WINDOW; e++) begin
        if (win[e]) begin
          assert (entry_valid[e] && (!entry_flight[e] || preread_flight[e]))
            else $error("entry %0d selected while free or in flight", e);
          assert (entry_preread_done[e] || (ready_a_now[e] && ready_b_now[e]))
            else $error("entry %0d selected before its sources are ready", e);
          assert (!entry_slot[e].used_a || entry_slot[e].hint_a
                  || written[entry_slot[e].tag_a[8:6]][entry_slot[e].tag_a[5:0]] || wake_a[e])
            else $error("entry %0d selected with source A unwritten", e);
          assert (!entry_slot[e].used_b || entry_slot[e].hint_b
                  || written[entry_slot[e].tag_b[8:6]][entry_slot[e].tag_b[5:0]] || wake_b[e])
            else $error("entry %0d selected with source B unwritten", e);
        end
        // Line numbers wrap, so ages are compared only for entries that have waited less
        // than half a turn and lie within a quarter turn of the active line.
        for (int j = 0; j < WINDOW; j++) begin
          if (j != e && entry_valid[e] && entry_valid[j] && older(e, j)
              && check_waited[e] < 8'd128 && check_waited[j] < 8'd128) begin
            if ((entry_age[e] - active_line + 8'd64) < 8'd128 && (entry_age[j] - active_line + 8'd64) < 8'd128) begin
              assert ((entry_age[e] - active_line + 8'd64) <= (entry_age[j] - active_line + 8'd64))
                else $error("age matrix puts entry %0d before younger entry %0d", e, j);
            end
          end
        end
      end
    end
  end

endmodule
