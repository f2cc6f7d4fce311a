// Discard engine: walks refused chains from head to tail in spare bank slots.
// Eight walkers each hold one chain. A walker reads the entry of its current
// cell, then parks the cell for hand-on and goes on to read the next one, so a
// cell is handed on only after its next pointer is known and is never read again
// once freed. One parked cell a cycle is handed on: freed (fanout 0) or given the
// chain's add on its count.
module qm_cs_discard (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,

  input  logic             disc_valid,
  output logic             disc_ready,
  input  logic [12:0]      disc_head,
  input  logic [12:0]      disc_tail,
  input  logic [3:0]       disc_add,
  input  logic [3:0]       disc_fanout,
  input  logic [7:0]       disc_cells,
  output logic             disc_hold,

  output logic [3:0]       read_req,
  output logic [3:0][10:0] read_addr,
  output logic [3:0][2:0]  read_tag,
  input  logic [3:0]       read_grant,
  input  logic [3:0]       result_valid,
  input  logic [3:0][2:0]  result_tag,
  input  logic [3:0][12:0] result_next,
  input  logic [3:0]       result_error,

  output logic             out_valid,
  output logic [12:0]      out_cell,
  output logic [3:0]       out_add,
  output logic [3:0]       out_fanout,
  input  logic             out_ready
);

  localparam int WALKERS = 8;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;
  localparam logic [2:0] WAIT = 3'd2;
  localparam logic [2:0] NEXT = 3'd3;
  localparam logic [2:0] LAST = 3'd4;
  localparam logic [11:0] HOLD_LIMIT = 12'd512;

  // walkers
  logic [2:0]  state [WALKERS];
  logic [12:0] current [WALKERS];
  logic [12:0] next_cell [WALKERS];
  logic [12:0] tail [WALKERS];
  logic [3:0]  add [WALKERS];
  logic [3:0]  fanout [WALKERS];
  logic        parked_valid [WALKERS];
  logic [12:0] parked [WALKERS];

  logic [WALKERS-1:0] idle;
  logic [2:0]         load_walker;
  logic               load;
  logic [WALKERS-1:0] granted;
  logic [WALKERS-1:0] returned;
  logic [WALKERS-1:0] return_error;
  logic [12:0]        return_next [WALKERS];
  logic [WALKERS-1:0] advance;
  logic [12:0]        advance_next [WALKERS];
  logic [WALKERS-1:0] has_cell;
  logic [2:0]         emit_walker;
  logic               emit;
  logic [12:0]        emit_cell;
  logic [11:0]        backlog;
  logic [11:0]        backlog_next;

  // bank results, registered after the decoder
  logic [3:0]         back_valid;
  logic [3:0][2:0]    back_tag;
  logic [3:0][12:0]   back_next;
  logic [3:0]         back_error;

  // new chain into the lowest idle walker
  always_comb begin
    load_walker = 3'd0;
    for (int s = WALKERS - 1; s >= 0; s--) begin
      idle[s] = (state[s] == IDLE) & ~parked_valid[s];
      if (idle[s])
        load_walker = 3'(s);
    end
  end

  assign disc_ready = enable & (|idle);
  assign load = disc_valid & disc_ready;

  // one read request per bank, lowest walker first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_req[b] = 1'b0;
      read_addr[b] = 11'd0;
      read_tag[b] = 3'd0;
      for (int s = WALKERS - 1; s >= 0; s--) begin
        if ((state[s] == READ) && (current[s][1:0] == 2'(b))) begin
          read_req[b] = 1'b1;
          read_addr[b] = current[s][12:2];
          read_tag[b] = 3'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      back_valid <= 4'd0;
    else
      back_valid <= result_valid;
  end

  always_ff @(posedge clk) begin
    back_tag <= result_tag;
    back_next <= result_next;
    back_error <= result_error;
  end

  always_comb begin
    for (int s = 0; s < WALKERS; s++) begin
      granted[s] = 1'b0;
      returned[s] = 1'b0;
      return_error[s] = 1'b0;
      return_next[s] = 13'd0;
      for (int b = 0; b < 4; b++) begin
        if (read_grant[b] && (read_tag[b] == 3'(s)))
          granted[s] = 1'b1;
        if (back_valid[b] && (back_tag[b] == 3'(s))) begin
          returned[s] = 1'b1;
          return_error[s] = back_error[b];
          return_next[s] = back_next[b];
        end
      end
    end
  end

  // hand-on: a parked cell, or the tail
  always_comb begin
    emit_walker = 3'd0;
    for (int s = WALKERS - 1; s >= 0; s--) begin
      has_cell[s] = parked_valid[s] | (state[s] == LAST);
      if (has_cell[s])
        emit_walker = 3'(s);
    end
  end

  assign emit = (~out_valid | out_ready) & (|has_cell);
  assign emit_cell = parked_valid[emit_walker] ? parked[emit_walker] : current[emit_walker];

  // A walker moves on when its entry is back and the park is empty; with the
  // park still full it holds the pointer in NEXT for a cycle or more. A double
  // error or a null next ends the chain at the current cell.
  always_comb begin
    for (int s = 0; s < WALKERS; s++) begin
      advance[s] = 1'b0;
      advance_next[s] = next_cell[s];
      if (returned[s] && !return_error[s] && (return_next[s] != 13'd0) && !parked_valid[s]) begin
        advance[s] = 1'b1;
        advance_next[s] = return_next[s];
      end else if ((state[s] == NEXT) && !parked_valid[s]) begin
        advance[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < WALKERS; s++) begin
        state[s] <= IDLE;
        parked_valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < WALKERS; s++) begin
        if (advance[s])
          parked_valid[s] <= 1'b1;
        else if (emit && (emit_walker == 3'(s)))
          parked_valid[s] <= 1'b0;

        if (load && (load_walker == 3'(s))) begin
          state[s] <= (disc_head == disc_tail) ? LAST : READ;
        end else if (granted[s]) begin
          state[s] <= WAIT;
        end else if (advance[s]) begin
          state[s] <= (advance_next[s] == tail[s]) ? LAST : READ;
        end else if (returned[s]) begin
          state[s] <= (return_error[s] || (return_next[s] == 13'd0)) ? LAST : NEXT;
        end else if (emit && (emit_walker == 3'(s)) && !parked_valid[s]) begin
          state[s] <= IDLE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WALKERS; s++) begin
      if (load && (load_walker == 3'(s))) begin
        current[s] <= disc_head;
        tail[s] <= disc_tail;
        add[s] <= disc_add;
        fanout[s] <= disc_fanout;
      end else if (advance[s]) begin
        parked[s] <= current[s];
        current[s] <= advance_next[s];
      end
      if (returned[s])
        next_cell[s] <= return_next[s];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_cell <= emit_cell;
      out_add <= add[emit_walker];
      out_fanout <= fanout[emit_walker];
    end
  end

  // cells waiting
  always_comb begin
    backlog_next = backlog;
    if (load)
      backlog_next = backlog_next + {4'd0, disc_cells};
    if (emit && (backlog_next != 12'd0))
      backlog_next = backlog_next - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= 12'd0;
      disc_hold <= 1'b0;
    end else begin
      backlog <= backlog_next;
      disc_hold <= (backlog_next > HOLD_LIMIT);
    end
  end

endmodule
