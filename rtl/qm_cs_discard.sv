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
  logic [2:0]  state_next [WALKERS];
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
  logic [3:0][WALKERS-1:0] request_walker;
  logic [3:0][WALKERS-1:0] request_first;
  logic [3:0]              pick_valid;
  logic [3:0][10:0]        pick_addr;
  logic [3:0][2:0]         pick_tag;
  logic [3:0][WALKERS-1:0] pick_first;
  logic [WALKERS-1:0] returned;
  logic [WALKERS-1:0] return_error;
  logic [12:0]        return_next [WALKERS];
  logic [WALKERS-1:0] advance;
  logic [12:0]        advance_next [WALKERS];
  logic [WALKERS-1:0] has_cell;
  logic [WALKERS-1:0] emit_first;
  logic [3:0]         emit_add;
  logic [3:0]         emit_fanout;
  logic               emit;
  logic [12:0]        emit_cell;
  logic [11:0]        backlog;
  logic [11:0]        backlog_next;
  logic [11:0]        backlog_loaded;
  logic [11:0]        backlog_loaded_less;
  logic [11:0]        backlog_less;
  logic               hold_next;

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

  // One read request per bank, lowest walker first, registered so that the
  // bank sees it straight from a flip-flop. A grant clears the bank's request
  // for the next cycle, since it was formed before the granted walker left
  // READ; nothing else moves a walker out of READ.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pick_valid[b] = 1'b0;
      pick_addr[b] = 11'd0;
      pick_tag[b] = 3'd0;
      for (int s = WALKERS - 1; s >= 0; s--) begin
        request_walker[b][s] = (state[s] == READ) && (current[s][1:0] == 2'(b));
        if (request_walker[b][s]) begin
          pick_valid[b] = 1'b1;
          pick_addr[b] = current[s][12:2];
          pick_tag[b] = 3'(s);
        end
      end
      for (int s = 0; s < WALKERS; s++)
        pick_first[b][s] = request_walker[b][s] && (pick_tag[b] == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_req <= 4'd0;
    else
      read_req <= pick_valid & ~read_grant;
  end

  always_ff @(posedge clk) begin
    read_addr <= pick_addr;
    read_tag <= pick_tag;
    request_first <= pick_first;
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
        if (read_grant[b] && request_first[b][s])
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
    for (int s = 0; s < WALKERS; s++)
      has_cell[s] = parked_valid[s] | (state[s] == LAST);
    for (int s = 0; s < WALKERS; s++) begin
      emit_first[s] = has_cell[s];
      for (int t = 0; t < s; t++)
        emit_first[s] = emit_first[s] & ~has_cell[t];
    end
  end

  assign emit = (~out_valid | out_ready) & (|has_cell);

  always_comb begin
    emit_cell = 13'd0;
    emit_add = 4'd0;
    emit_fanout = 4'd0;
    for (int s = 0; s < WALKERS; s++) begin
      emit_cell = emit_cell | ({13{emit_first[s]}} & (parked_valid[s] ? parked[s] : current[s]));
      emit_add = emit_add | ({4{emit_first[s]}} & add[s]);
      emit_fanout = emit_fanout | ({4{emit_first[s]}} & fanout[s]);
    end
  end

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

  // A grant only comes to a walker in READ, which nothing else moves, so the
  // grant, late with the dequeue read, selects last.
  always_comb begin
    for (int s = 0; s < WALKERS; s++) begin
      state_next[s] = state[s];
      if (load && (load_walker == 3'(s)))
        state_next[s] = (disc_head == disc_tail) ? LAST : READ;
      else if (advance[s])
        state_next[s] = (advance_next[s] == tail[s]) ? LAST : READ;
      else if (returned[s])
        state_next[s] = (return_error[s] || (return_next[s] == 13'd0)) ? LAST : NEXT;
      else if (emit && emit_first[s] && !parked_valid[s])
        state_next[s] = IDLE;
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
        else if (emit && emit_first[s])
          parked_valid[s] <= 1'b0;

        state[s] <= granted[s] ? WAIT : state_next[s];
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
      out_add <= emit_add;
      out_fanout <= emit_fanout;
    end
  end

  // Cells waiting. All four outcomes and their hold flags are formed from the
  // register and the chain's size, and the load and the hand-on only select.
  assign backlog_loaded = backlog + {4'd0, disc_cells};
  assign backlog_loaded_less = (disc_cells == 8'd0) ? backlog_less : backlog + {4'd0, disc_cells} - 12'd1;
  assign backlog_less = (backlog == 12'd0) ? 12'd0 : backlog - 12'd1;

  always_comb begin
    if (load && emit)
      backlog_next = backlog_loaded_less;
    else if (load)
      backlog_next = backlog_loaded;
    else if (emit)
      backlog_next = backlog_less;
    else
      backlog_next = backlog;
  end

  always_comb begin
    if (load && emit)
      hold_next = (backlog_loaded_less > HOLD_LIMIT);
    else if (load)
      hold_next = (backlog_loaded > HOLD_LIMIT);
    else if (emit)
      hold_next = (backlog_less > HOLD_LIMIT);
    else
      hold_next = (backlog > HOLD_LIMIT);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= 12'd0;
      disc_hold <= 1'b0;
    end else begin
      backlog <= backlog_next;
      disc_hold <= hold_next;
    end
  end

endmodule
