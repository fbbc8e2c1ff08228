// Bank read port arbitration of the PRT stage.
module rr_arbiter
  import tonsberg_pkg::*;
#(
  parameter int BYPASS_DEPTH = 2
) (
  input  logic [LINE_W-1:0]  active_line,

  input  logic [LANES-1:0]   select_live,      // select_valid, flush applied
  input  logic [LANES-1:0]   select_preread,
  input  logic [LANES-1:0]   select_hold_a,
  input  logic [LANES-1:0]   select_hold_b,
  input  slot_t              select_slot [LANES],
  input  logic [LINE_W-1:0]  select_age [LANES],

  input  logic [LANES-1:0]   wb1_valid,
  input  logic [LANES-1:0][5:0] wb1_index,

  output logic [LANES-1:0]   port_lost,
  output logic [LANES-1:0]   collide_a,        // word written at the read edge
  output logic [LANES-1:0]   collide_b,

  output logic [LANES-1:0]   read_enable,
  output logic [LANES-1:0][5:0] read_address
);

  // Ages run at most a line or two ahead of the active line, so the reference sits four lines
  // ahead, which orders entries correctly that have waited up to 251 lines.
  localparam logic [LINE_W-1:0] AGE_LEAD = 8'd4;

  // A bank read in the cycle of a write to its word returns the old data. At depth 3 that
  // writeback is still in stage 3 at XBR, so the operand is taken from there. At lower depths
  // no stage holds it any more and the selection loses its port. A colliding source still
  // takes part in the arbitration, which keeps the compare off the grant path.
  localparam bit STAGE_SERVES_COLLISION = BYPASS_DEPTH >= 3;

  // SOURCE REQUESTS
  logic [LANES-1:0] request_a;
  logic [LANES-1:0] request_b;
  logic [LANES-1:0][2:0] bank_a;
  logic [LANES-1:0][2:0] bank_b;
  logic [LANES-1:0][5:0] word_a;
  logic [LANES-1:0][5:0] word_b;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      bank_a[j] = select_slot[j].tag_a[8:6];
      bank_b[j] = select_slot[j].tag_b[8:6];
      word_a[j] = select_slot[j].tag_a[5:0];
      word_b[j] = select_slot[j].tag_b[5:0];
      request_a[j] = select_live[j] & (select_preread[j] | (select_slot[j].used_a & ~select_slot[j].hint_a & ~select_hold_a[j]));
      request_b[j] = select_live[j] & ~select_preread[j] & select_slot[j].used_b & ~select_slot[j].hint_b & ~select_hold_b[j];
      collide_a[j] = 1'b0;
      collide_b[j] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (bank_a[j] == 3'(k) && wb1_valid[k] && wb1_index[k] == word_a[j]) begin
          collide_a[j] = request_a[j];
        end
        if (bank_b[j] == 3'(k) && wb1_valid[k] && wb1_index[k] == word_b[j]) begin
          collide_b[j] = request_b[j];
        end
      end
    end
  end

  // LANE REQUESTS PER BANK
  // Both sources of one lane in one bank carry the same word here, because different words
  // in one bank come as a pre-read pass.
  logic [LANES-1:0][LANES-1:0] lane_request;   // [bank][lane]
  logic [LANES-1:0][LANES-1:0][5:0] lane_word;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < LANES; j++) begin
        lane_request[k][j] = (request_a[j] & bank_a[j] == 3'(k)) | (request_b[j] & bank_b[j] == 3'(k));
        if (request_a[j] && bank_a[j] == 3'(k)) begin
          lane_word[k][j] = word_a[j];
        end else begin
          lane_word[k][j] = word_b[j];
        end
      end
    end
  end

  // AGE ORDER
  // An age past the reference has wrapped and is older than every age that has not. This
  // orders the lanes by their distance behind the reference without a subtraction.
  logic [LINE_W-1:0] reference;
  logic [LANES-1:0] wrapped;
  logic [LANES-1:0][LANES-1:0] older;   // [j][i]: lane j goes before lane i

  always_comb begin
    reference = active_line + AGE_LEAD;
    for (int j = 0; j < LANES; j++) begin
      wrapped[j] = select_age[j] > reference;
    end
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        if (wrapped[j] != wrapped[i]) begin
          older[j][i] = wrapped[j];
        end else if (j < i) begin
          older[j][i] = select_age[j] <= select_age[i];
        end else begin
          older[j][i] = select_age[j] < select_age[i];
        end
      end
    end
  end

  // PORT GRANTS
  logic [LANES-1:0][LANES-1:0] winner;   // [bank][lane]
  logic [LANES-1:0] lane_granted;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      read_enable[k] = |lane_request[k];
      read_address[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        winner[k][j] = lane_request[k][j];
        for (int i = 0; i < LANES; i++) begin
          if (i != j && lane_request[k][i] && !older[j][i]) begin
            winner[k][j] = 1'b0;
          end
        end
        if (winner[k][j]) begin
          read_address[k] = read_address[k] | lane_word[k][j];
        end
      end
    end
    for (int j = 0; j < LANES; j++) begin
      lane_granted[j] = 1'b1;
      for (int k = 0; k < LANES; k++) begin
        if (lane_request[k][j] && read_address[k] != lane_word[k][j]) begin
          lane_granted[j] = 1'b0;
        end
      end
      port_lost[j] = select_live[j] & (~lane_granted[j] | (~STAGE_SERVES_COLLISION & (collide_a[j] | collide_b[j])));
    end
  end

endmodule
