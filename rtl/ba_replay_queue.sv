// Replay queue: cancelled and evicted micro-ops wait here to be placed again, ahead of new groups.
module ba_replay_queue
  import tonsberg_pkg::*;
#(
  parameter int DEPTH = 24                         // eight banks of DEPTH / 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_pin,        // checks only: the raw reset, high from power-up
  input  logic             flush,
  input  logic             scan_en,

  // PUSH
  input  logic [LANES-1:0] replay_valid,
  input  slot_t            replay_slot [LANES],
  input  logic             evict_valid,
  input  slot_t            evict_slot,

  // POP
  output logic [GROUP-1:0] head_valid,
  output slot_t            head_slot [GROUP],
  input  logic [2:0]       pop_count,

  // STATUS
  output logic [5:0]       replay_free,            // registered
  output logic             busy                    // not empty, or taking entries this cycle
);

  localparam int BANKS = 8;
  localparam int ROWS = DEPTH / BANKS;
  localparam int INPUTS = LANES + 1;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int ROW_W = INDEX_W - 3;

  // Positions wrap at DEPTH, a multiple of the bank count, so the bank of a position is its low bits.
  function automatic logic [INDEX_W-1:0] wrap(input logic [INDEX_W:0] position);
    if (position >= (INDEX_W+1)'(DEPTH)) begin
      return INDEX_W'(position - (INDEX_W+1)'(DEPTH));
    end
    return position[INDEX_W-1:0];
  endfunction

  // INPUTS IN ORDER
  logic [INPUTS-1:0] in_valid;
  slot_t             in_slot [INPUTS];
  logic [2:0]        in_rank [INPUTS];              // valid inputs before this one
  logic [2:0]        push_count;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      in_valid[i] = replay_valid[i];
      in_slot[i] = replay_slot[i];
    end
    in_valid[LANES] = evict_valid;
    in_slot[LANES] = evict_slot;
    push_count = '0;
    for (int i = 0; i < INPUTS; i++) begin
      in_rank[i] = push_count;
      push_count = push_count + 3'(in_valid[i]);
    end
  end

  // POINTERS AND FREE COUNT
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      head <= '0;
      tail <= '0;
      replay_free <= 6'(DEPTH);
    end else begin
      head <= wrap((INDEX_W+1)'(head) + (INDEX_W+1)'(pop_count));
      tail <= wrap((INDEX_W+1)'(tail) + (INDEX_W+1)'(push_count));
      replay_free <= replay_free - 6'(push_count) + 6'(pop_count);
    end
  end

  assign busy = (replay_free != 6'(DEPTH)) | (push_count != '0);

  // BANK WRITES
  // Bank b takes the input whose rank is b's distance from the tail, at the row of that position.
  logic [BANKS-1:0] bank_write;
  slot_t            bank_data [BANKS];
  logic [ROW_W-1:0] bank_row [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0]     distance;
      logic [ROW_W:0] row;
      distance = 3'(b) - tail[2:0];
      row = (ROW_W+1)'(tail[INDEX_W-1:3]) + (ROW_W+1)'(3'(b) < tail[2:0]);
      bank_row[b] = (row >= (ROW_W+1)'(ROWS)) ? ROW_W'(row - (ROW_W+1)'(ROWS)) : row[ROW_W-1:0];
      bank_write[b] = 1'b0;
      bank_data[b] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        if (in_valid[i] && in_rank[i] == distance) begin
          bank_write[b] = 1'b1;
          bank_data[b] = in_slot[i];
        end
      end
    end
  end

  // ENTRIES
  slot_t entry [BANKS][ROWS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic  entry_clock;
      slot_t entry_slot;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[b] && bank_row[b] == ROW_W'(row)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_slot <= bank_data[b];
      end

      assign entry[b][row] = entry_slot;
    end
  end

  // HEAD ENTRIES
  logic [5:0] used_count;

  assign used_count = 6'(DEPTH) - replay_free;

  logic [INDEX_W-1:0] head_position [GROUP];

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      head_position[i] = wrap((INDEX_W+1)'(head) + (INDEX_W+1)'(i));
      head_valid[i] = used_count > 6'(i);
      head_slot[i] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (head_position[i][INDEX_W-1:3] == ROW_W'(row)) begin
          head_slot[i] = entry[head_position[i][2:0]][row];
        end
      end
    end
  end

  // A push beyond the free entries would overwrite waiting micro-ops. The registered reset
  // and flush are random before the first edge, so the check also waits for the pin.
  always_ff @(posedge clk) begin
    if (!reset && !reset_pin && !flush) begin
      replay_overflow: assert (6'(push_count) <= replay_free + 6'(pop_count));
    end
  end

endmodule
