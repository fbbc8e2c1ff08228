// Serial control ring with its crossings into the core, the configuration and the event counters.
module cr_ring
  import tonsberg_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_pin,   // checks only: the raw core reset
  input  logic             scan_en,

  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             ring_in,
  output logic             ring_out,
  input  logic             ring_shift,
  input  logic             ring_capture,
  input  logic             ring_update,

  output logic             cfg_pred_enable,
  output logic [3:0]       cfg_min_slack,
  output logic [5:0]       cfg_max_lead,

  input  logic [3:0]       event_accepted,
  input  logic             event_stall,
  input  logic [LANES-1:0] event_issued,
  input  logic [LANES-1:0] event_replay,
  input  logic [LANES-1:0] event_conflict,
  input  logic             event_evict
);

  localparam int RING_BITS = 112;
  localparam int CONFIG_BITS = 11;
  localparam int COUNTERS = 6;
  localparam int COUNTER_BITS = 16;

  // Counter order follows the register map from bit 16 upward.
  localparam int ACCEPTED = 0;
  localparam int ISSUED = 1;
  localparam int REPLAYS = 2;
  localparam int CONFLICTS = 3;
  localparam int EVICTIONS = 4;
  localparam int STALLS = 5;

  // Configuration word: max_lead[10:5], min_slack[4:1], pred_enable[0].
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {6'(MAX_LEAD_RESET), 4'(MIN_SLACK_RESET), 1'b1};

  // RING DOMAIN
  logic                   ring_reset;
  logic                   ring_reset_late;
  logic [RING_BITS-1:0]   shift_register;
  logic [RING_BITS-1:0]   shift_next;
  logic                   shift_clock;
  logic                   shift_enable;
  logic [CONFIG_BITS-1:0] update_held;
  logic                   held_clock;
  logic                   update_accept;
  logic                   update_launch;
  logic                   update_request;
  logic                   update_pending;
  logic                   update_acknowledge_synced;
  logic                   capture_accept;
  logic                   capture_launch;
  logic                   capture_request;
  logic                   capture_pending;
  logic                   capture_acknowledge_synced;
  logic                   capture_load;
  logic [RING_BITS-1:0]   capture_word;

  // CORE DOMAIN
  logic                   update_request_synced;
  logic                   update_acknowledge;
  logic                   update_load;
  logic                   config_clock;
  logic [CONFIG_BITS-1:0] config_written;
  logic [CONFIG_BITS-1:0] config_written_next;
  logic [3:0]             min_slack_floored;
  logic [5:0]             max_lead_clamped;
  logic [3:0]             min_slack_next;
  logic [5:0]             max_lead_next;
  logic                   capture_request_synced;
  logic                   capture_acknowledge;
  logic                   capture_served;
  logic                   snapshot_load;
  logic                   snapshot_clock;
  logic [CONFIG_BITS-1:0] snapshot_config;
  logic [COUNTER_BITS-1:0] snapshot_counter [COUNTERS];
  logic [3:0]             accepted_registered;
  logic                   stall_registered;
  logic [LANES-1:0]       issued_registered;
  logic [LANES-1:0]       replay_registered;
  logic [LANES-1:0]       conflict_registered;
  logic                   evict_registered;
  logic [2:0]             increment [COUNTERS];
  logic [COUNTER_BITS-1:0] counter [COUNTERS];

  // RING OPERATIONS
  // ring_rst_n acts in the cycle it is sampled low: the chain clears and any handshake is
  // dropped at that edge, so the first operation after a one-cycle ring reset is taken as usual.
  // A second operation on a channel that is still busy is ignored, because the held
  // configuration must not move while the core may read it.
  assign update_accept = ring_rst_n & ring_update & ~update_request & ~update_pending;
  assign capture_accept = ring_rst_n & ring_capture & ~capture_request & ~capture_pending;

  // A shift in the load cycle wins and the load follows at the next edge.
  assign capture_load = ring_rst_n & capture_request & capture_acknowledge_synced & ~ring_shift;

  // SHIFT REGISTER
  assign shift_enable = ~ring_rst_n | ring_shift | capture_load;

  clock_gate u_shift_gate (
    .clk         (ring_clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_comb begin
    capture_word = '0;
    capture_word[CONFIG_BITS-1:0] = snapshot_config;
    for (int index = 0; index < COUNTERS; index++) begin
      capture_word[COUNTER_BITS*(index+1) +: COUNTER_BITS] = snapshot_counter[index];
    end
  end

  // The clock is gated off in idle cycles, so the last arm is never loaded. It keeps the
  // snapshot off the data path except under capture_load, the synchronized acknowledge.
  always_comb begin
    if (!ring_rst_n) begin
      shift_next = '0;
    end else if (ring_shift) begin
      shift_next = {ring_in, shift_register[RING_BITS-1:1]};
    end else if (capture_load) begin
      shift_next = capture_word;
    end else begin
      shift_next = '0;
    end
  end

  always_ff @(posedge shift_clock) begin
    shift_register <= shift_next;
  end

  assign ring_out = shift_register[0];

  // UPDATE HOLD REGISTER
  clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (update_accept),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    update_held <= shift_register[CONFIG_BITS-1:0];
  end

  // RING HANDSHAKE
  // A request dropped by a ring reset leaves its acknowledge high in the core for a few clk
  // cycles, and the synchronizer output can still show it in the cycle after the next edge.
  // So no request is raised at the first edge after a reset edge. At the second one the first
  // stage has already sampled the acknowledge low, so a high output is stale and is ignored.
  // An operation that cannot start at once waits as pending.
  always_ff @(posedge ring_clk) begin
    ring_reset <= ~ring_rst_n;
    ring_reset_late <= ring_reset;
  end

  assign update_launch = ~ring_reset & (~update_acknowledge_synced | ring_reset_late);
  assign capture_launch = ~ring_reset & (~capture_acknowledge_synced | ring_reset_late);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      update_request <= 1'b0;
      update_pending <= 1'b0;
    end else if (update_request) begin
      update_request <= ~update_acknowledge_synced;
    end else if (update_accept | update_pending) begin
      update_request <= update_launch;
      update_pending <= ~update_launch;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_request <= 1'b0;
      capture_pending <= 1'b0;
    end else if (capture_request) begin
      capture_request <= ~capture_load;
    end else if (capture_accept | capture_pending) begin
      capture_request <= capture_launch;
      capture_pending <= ~capture_launch;
    end
  end

  sync_2ff u_update_acknowledge_sync (
    .clk (ring_clk),
    .d   (update_acknowledge),
    .q   (update_acknowledge_synced)
  );

  sync_2ff u_capture_acknowledge_sync (
    .clk (ring_clk),
    .d   (capture_acknowledge),
    .q   (capture_acknowledge_synced)
  );

  // CORE HANDSHAKE
  sync_2ff u_update_request_sync (
    .clk (clk),
    .d   (update_request),
    .q   (update_request_synced)
  );

  sync_2ff u_capture_request_sync (
    .clk (clk),
    .d   (capture_request),
    .q   (capture_request_synced)
  );

  // The core reloads after its own reset if the request is still up; the held word is the same.
  assign update_load = update_request_synced & ~update_acknowledge & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_acknowledge <= 1'b0;
    end else begin
      update_acknowledge <= update_request_synced;
    end
  end

  // capture_served has no reset on purpose: it outlives a core reset, so a capture that the
  // core has already answered is acknowledged again afterwards without a second snapshot.
  // A second snapshot could move while the ring loads the first one. It clears whenever
  // the request is low, which also removes its power-up value.
  assign snapshot_load = capture_request_synced & ~capture_served & ~reset;

  always_ff @(posedge clk) begin
    capture_served <= capture_request_synced & (capture_served | snapshot_load);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_acknowledge <= 1'b0;
    end else begin
      capture_acknowledge <= capture_request_synced & (capture_served | snapshot_load);
    end
  end

  // CONFIGURATION
  always_comb begin
    min_slack_floored = update_held[4:1];
    if (update_held[4:1] < 4'(MIN_SLACK_FLOOR)) begin
      min_slack_floored = 4'(MIN_SLACK_FLOOR);
    end
  end

  // A lead below the slack plus the search and claim reach would leave no line to place on.
  always_comb begin
    max_lead_clamped = update_held[10:5];
    if (update_held[10:5] < 6'(MAX_LEAD_FLOOR)) begin
      max_lead_clamped = 6'(MAX_LEAD_FLOOR);
    end else if (update_held[10:5] > 6'(MAX_LEAD_CEILING)) begin
      max_lead_clamped = 6'(MAX_LEAD_CEILING);
    end
    if (max_lead_clamped < 6'(min_slack_floored) + 6'd5) begin
      max_lead_clamped = 6'(min_slack_floored) + 6'd5;
    end
  end

  always_comb begin
    if (reset) begin
      config_written_next = CONFIG_RESET;
      min_slack_next = 4'(MIN_SLACK_RESET);
      max_lead_next = 6'(MAX_LEAD_RESET);
    end else begin
      config_written_next = update_held;
      min_slack_next = min_slack_floored;
      max_lead_next = max_lead_clamped;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset | update_load),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  // The limited copies drive the allocator straight from flops; the written word is kept for capture.
  always_ff @(posedge config_clock) begin
    config_written <= config_written_next;
    cfg_min_slack <= min_slack_next;
    cfg_max_lead <= max_lead_next;
  end

  assign cfg_pred_enable = config_written[0];

  // EVENTS
  always_ff @(posedge clk) begin
    accepted_registered <= event_accepted;
    stall_registered <= event_stall;
    issued_registered <= event_issued;
    replay_registered <= event_replay;
    conflict_registered <= event_conflict;
    evict_registered <= event_evict;
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      increment[index] = '0;
    end
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      increment[ACCEPTED] = increment[ACCEPTED] + 3'(accepted_registered[bit_index]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      increment[ISSUED] = increment[ISSUED] + 3'(issued_registered[lane]);
      increment[REPLAYS] = increment[REPLAYS] + 3'(replay_registered[lane]);
      increment[CONFLICTS] = increment[CONFLICTS] + 3'(conflict_registered[lane]);
    end
    increment[EVICTIONS] = 3'(evict_registered);
    increment[STALLS] = 3'(stall_registered);
  end

  // COUNTERS
  for (genvar index = 0; index < COUNTERS; index++) begin : counter_group
    logic                    counter_clock;
    logic [COUNTER_BITS-1:0] count;
    logic [COUNTER_BITS-1:0] count_next;

    assign count_next = reset ? '0 : count + COUNTER_BITS'(increment[index]);

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (reset | (increment[index] != '0)),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      count <= count_next;
    end

    assign counter[index] = count;
  end

  // SNAPSHOT
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_config <= config_written;
    snapshot_counter <= counter;
  end

  // ASSERTIONS
  ring_operations_exclusive : assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    $onehot0({ring_shift, ring_capture, ring_update})
  );

  // The core must never load a word that is moving.
  held_stable_under_request : assert property (
    @(posedge clk) disable iff (reset || reset_pin)
    update_request_synced && $past(update_request_synced) |-> $stable(update_held)
  );

  snapshot_stable_at_load : assert property (
    @(posedge ring_clk) disable iff (!ring_rst_n)
    capture_load |-> $stable(capture_word)
  );

endmodule
