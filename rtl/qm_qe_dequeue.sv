// Dequeue pipeline: request flops, lookup, address select, bank read,
// correction, decision. Every request carries a predicted walk state. It comes
// from the cache, or from the corrected read of the request ahead of it on the
// same queue, one or two stages ahead, so requests to one queue can follow one
// per cycle. Appends to the queue are merged into the walk states in flight.
// Stage 5 decides in request order against the entry itself: a request whose
// pointer turns out wrong is replayed with every younger request, from the
// request ring that holds them until they retire.
module qm_qe_dequeue
  import qm_qe_pkg::*;
#(
  parameter  int ENTRIES = 64,
  localparam int IW = $clog2(ENTRIES)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               accept,

  // scheduler
  input  logic               sch_deq_valid,
  input  logic [8:0]         sch_deq_queue,

  // cache lookup and state
  output logic [8:0]         lookup_queue,
  output logic [8:0]         ring_key,
  output logic [8:0]         new_key,
  input  logic [ENTRIES-1:0] ring_hit,
  input  logic [ENTRIES-1:0] new_hit,
  input  qm_qe_head_t        head_side [ENTRIES],
  input  qm_qe_tail_t        tail_side [ENTRIES],
  output logic               miss_request,
  input  logic               issue_hold,
  output logic               decide_busy,
  output logic [ENTRIES-1:0] issue_hit,
  output logic [ENTRIES-1:0] busy,

  // link entries not yet in the banks
  input  logic [1:0]         link_pending,
  input  logic [12:0]        link_cell [2],
  input  logic [31:0]        link_word [2],
  input  logic               accepted_valid,
  input  logic [12:0]        accepted_cell,
  input  logic [31:0]        accepted_word,
  input  logic               candidate_valid,
  input  logic [12:0]        candidate_cell,
  input  logic [31:0]        candidate_word,
  input  logic               linked_last,

  // bank reads
  output logic [3:0]         deq_rd_claim,
  output logic [3:0]         deq_rd_valid,
  output logic [3:0][10:0]   deq_rd_addr,
  input  logic [3:0][38:0]   deq_rd_code,
  input  logic [3:0][38:0]   deq_rd_forward,
  input  logic [3:0]         deq_rd_forwarded,
  input  logic               test_current,
  input  logic [12:0]        test_cell,
  input  logic [31:0]        test_word,

  // decision
  output logic               dec_we,
  output logic [IW-1:0]      dec_index,
  output qm_qe_head_t        dec_head,
  output logic               dec_take,

  // append write of this cycle
  input  logic               append_we,
  input  logic [IW-1:0]      append_index,
  input  qm_qe_tail_t        append_tail,
  input  logic               append_restart,
  input  logic [12:0]        append_head,

  // descriptors and events
  output logic               deq_out_valid,
  output logic [63:0]        deq_out_data,
  output logic               cnt_corrected,
  output logic               cnt_uncorrectable,
  output logic               cnt_empty
);

  // request ring, slot order is request order
  logic        s0_valid;
  logic [8:0]  s0_queue;
  logic [15:0][8:0] ring;
  logic [4:0]  write_ptr;
  logic [4:0]  issue_ptr;
  logic [4:0]  retire_ptr;
  logic        pending_q;
  logic        pending_key_n;
  logic        pending_next;
  logic [8:0]  ring_head_q;
  logic [4:0]  issue_next;
  logic [4:0]  write_next;
  logic [8:0]  ring_at_retire;
  logic [8:0]  ring_at_following;

  // stage registers
  logic          s2_valid;
  logic [8:0]    s2_queue;
  logic [IW-1:0] s2_index;
  logic [1:0]    s2_follow;
  qm_qe_walk_t   s2_walk;
  logic [ENTRIES-1:0] s2_select;

  logic          s3_valid;
  logic [8:0]    s3_queue;
  logic [IW-1:0] s3_index;
  logic [1:0]    s3_follow;
  qm_qe_walk_t   s3_walk;
  logic [ENTRIES-1:0] s3_select;

  logic          s4_valid;
  logic [8:0]    s4_queue;
  logic [IW-1:0] s4_index;
  qm_qe_walk_t   s4_walk;
  logic [12:0]   s4_ptr;
  logic          s4_has;
  logic [3:0]    s4_bank;
  logic [3:0]    s4_bank_raw;
  qm_qe_head_t   s4_entry_head;
  logic [12:0]   s4_entry_tail;
  logic [18:0]   s4_entry_pend;
  logic [14:0]   s4_count_inc;

  logic          s5_valid;
  logic [8:0]    s5_queue;
  logic [IW-1:0] s5_index;
  qm_qe_walk_t   s5_walk;
  logic [12:0]   s5_ptr;
  logic          s5_has;
  logic [31:0]   s5_data;
  logic          s5_corrected;
  logic          s5_uncorrectable;
  logic          s5_tail;
  logic          s5_link_hit;
  logic [31:0]   s5_link_word;
  logic          s5_candidate_hit;
  logic [31:0]   s5_candidate_word;
  logic          s5_late;

  logic          s1_pending;
  logic          s1_valid;
  logic          s1_hit_any;
  logic [IW-1:0] s1_index;
  logic [ENTRIES-1:0] lookup_hit;
  logic [IW-1:0] ring_index;
  logic [IW-1:0] new_index;
  logic          s1_go;
  logic [1:0]    s1_follow;
  logic          flush;
  logic          retire;

  qm_qe_walk_t   s3_use;
  qm_qe_walk_t   s3_late;
  logic [12:0]   s3_ptr;
  logic [12:0]   s3_walk_ptr;
  logic          s3_walk_has;
  logic          s3_has;

  qm_qe_head_t   s3_entry_head;
  qm_qe_tail_t   s3_entry_tail;

  logic [38:0]   s4_code;
  logic [38:0]   s4_macro_code;
  logic [38:0]   s4_forward_code;
  logic          s4_forwarded;
  logic          s4_test_live;
  logic          s4_forward_test;
  logic [31:0]   s4_raw_macro;
  logic [31:0]   s4_forward_word;
  logic [31:0]   s4_fixed_word;
  logic [31:0]   s4_walk_word;
  qm_qe_walk_t   s4_forward_successor;
  logic [12:0]   s4_macro_ptr;
  logic          s4_macro_has;
  logic [31:0]   s4_data;
  logic          s4_corrected;
  logic          s4_uncorrectable;
  logic          s4_tail;
  logic [31:0]   s4_raw_word;
  logic [3:0]    s4_link_match;
  logic [31:0]   s4_link_word;
  qm_qe_walk_t   s4_successor;
  logic          s4_coded;
  logic [12:0]   s4_next_ptr;
  logic          s4_next_has;
  logic [6:0]    s4_syndrome;

  qm_qe_head_t   s5_entry_head;
  logic [12:0]   s5_entry_tail;
  logic [18:0]   s5_entry_pend;
  logic [14:0]   s5_count_inc;
  logic [14:0]   count_after;
  logic [14:0]   count_inc_after;

  logic [31:0]   s5_word;
  qm_qe_walk_t   s5_successor;

  qm_qe_head_t   entry_head;
  logic [12:0]   expected;
  logic          expected_valid;
  logic          took_tail;
  logic [31:0]   word;
  logic          word_corrected;
  logic          word_error;
  logic          good;
  logic          stopped;
  logic          empty;
  logic          replay;
  logic [63:0]   descriptor;

  // stage 0
  always_ff @(posedge clk) begin
    if (rst)
      s0_valid <= 1'b0;
    else
      s0_valid <= sch_deq_valid & accept;
    s0_queue <= sch_deq_queue;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (s0_valid && write_ptr[3:0] == 4'(j))
        ring[j] <= s0_queue;
    end
  end

  // The ring slot next to issue is kept in a register, so the lookup key is
  // one mux away from a flop. Slots are read by a decoded select, which
  // keeps synthesis from merging the two reads behind the issue decision.
  function automatic logic [8:0] slot(logic [4:0] ptr);
    logic [8:0] value;
    value = '0;
    for (int j = 0; j < 16; j++)
      value = value | ({9{ptr[3:0] == 4'(j)}} & ring[j]);
    if (s0_valid && ptr == write_ptr)
      value = s0_queue;
    return value;
  endfunction

  // An element appended behind a walk that has passed the tail becomes its
  // next cell, as in the entry itself.
  function automatic qm_qe_walk_t merge_append(qm_qe_walk_t state, logic [IW-1:0] index);
    qm_qe_walk_t merged;
    merged = state;
    if (append_we && append_index == index && state.taken) begin
      merged.head = append_head;
      merged.taken = 1'b0;
    end
    return merged;
  endfunction

  assign write_next = write_ptr + {4'd0, s0_valid};
  assign issue_next = flush ? retire_ptr : (s1_go ? issue_ptr + 5'd1 : issue_ptr);
  assign ring_at_retire = slot(retire_ptr);
  assign ring_at_following = slot(issue_ptr + 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 5'd0;
      issue_ptr <= 5'd0;
      retire_ptr <= 5'd0;
      pending_q <= 1'b0;
      pending_key_n <= 1'b1;
    end else begin
      write_ptr <= write_next;
      issue_ptr <= issue_next;
      pending_q <= pending_next;
      pending_key_n <= ~pending_next;
      if (retire)
        retire_ptr <= retire_ptr + 5'd1;
    end
  end

  always_comb begin
    if (flush)
      pending_next = retire_ptr != write_next;
    else if (s1_go)
      pending_next = (issue_ptr + 5'd1) != write_next;
    else
      pending_next = issue_ptr != write_next;
  end

  // Without issue the slot stays the one looked up now, which is the lookup
  // key itself.
  always_ff @(posedge clk) begin
    if (flush)
      ring_head_q <= ring_at_retire;
    else if (s1_go)
      ring_head_q <= ring_at_following;
    else
      ring_head_q <= lookup_queue;
  end

  // stage 1: lookup and walk state
  assign s1_pending = pending_q;
  assign s1_valid = s1_pending | s0_valid;
  // Both candidate keys are compared, each straight from its flop, and the
  // hits are selected afterwards. The key select has its own copy of the
  // pending flag, kept inverted so that synthesis does not merge the two.
  assign lookup_queue = pending_key_n ? s0_queue : ring_head_q;
  assign ring_key = ring_head_q;
  assign new_key = s0_queue;
  assign lookup_hit = s1_pending ? ring_hit : new_hit;
  assign s1_hit_any = s1_pending ? |ring_hit : |new_hit;
  assign s1_go = s1_valid & s1_hit_any & ~flush & ~issue_hold;
  assign miss_request = s1_valid & ~s1_hit_any;
  assign issue_hit = s1_valid ? lookup_hit : '0;

  always_comb begin
    ring_index = '0;
    new_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (ring_hit[i])
        ring_index = ring_index | IW'(i);
      if (new_hit[i])
        new_index = new_index | IW'(i);
    end
  end

  assign s1_index = s1_pending ? ring_index : new_index;

  // Nearest request ahead on the same queue. One in stage 5 needs no
  // forwarding, because the walk state is read in stage 2, after its decision
  // has been written.
  always_comb begin
    s1_follow = 2'd0;
    if (s2_valid && s2_queue == lookup_queue)
      s1_follow = 2'd1;
    else if (s3_valid && s3_queue == lookup_queue)
      s1_follow = 2'd2;
    else if (s4_valid && s4_queue == lookup_queue)
      s1_follow = 2'd3;
  end

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_go;
    s2_queue <= lookup_queue;
    s2_index <= s1_index;
    s2_follow <= s1_follow;
    s2_select <= lookup_hit;
  end

  // stage 2: walk state read one-hot from the registered hit, or from
  // stage 5 for a request three behind
  always_comb begin
    s2_walk = '0;
    for (int i = 0; i < ENTRIES; i++)
      s2_walk = s2_walk | ({$bits(qm_qe_walk_t){s2_select[i]}} & head_side[i].walk);
  end

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid & ~flush;
    s3_queue <= s2_queue;
    s3_index <= s2_index;
    s3_select <= s2_select;
    if (s2_follow == 2'd3) begin
      s3_follow <= 2'd0;
      s3_walk <= merge_append(s5_successor, s2_index);
    end else begin
      s3_follow <= s2_follow;
      s3_walk <= merge_append(s2_walk, s2_index);
    end
  end

  // stage 3: address to the bank, late from the request ahead
  always_comb begin
    case (s3_follow)
      2'd1:    s3_use = s4_successor;
      2'd2:    s3_use = s5_successor;
      default: s3_use = s3_walk;
    endcase
  end

  assign s3_late = s3_follow == 2'd2 ? s5_successor : s3_walk;
  assign s3_ptr = s3_follow == 2'd1 ? s4_next_ptr : qm_qe_pointer(s3_late);

  // Bank claim from the stage 3 registers alone, for a pointer from the
  // cache. A request that takes its pointer from the one ahead claims no
  // bank, since its bank is known only late in the cycle; a bank whose access
  // it displaces does that access again later.
  assign s3_walk_ptr = qm_qe_pointer(s3_walk);
  assign s3_walk_has = qm_qe_has_pointer(s3_walk);
  assign s3_has = s3_follow == 2'd1 ? s4_next_has : qm_qe_has_pointer(s3_late);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign deq_rd_valid[b] = s3_valid & s3_has & (s3_ptr[1:0] == 2'(b));
    assign deq_rd_claim[b] = s3_valid & (s3_follow == 2'd0) & s3_walk_has & (s3_walk_ptr[1:0] == 2'(b));
    assign deq_rd_addr[b] = s3_ptr[12:2];
  end

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid & ~flush;
    s4_queue <= s3_queue;
    s4_index <= s3_index;
    s4_walk <= merge_append(s3_use, s3_index);
    s4_ptr <= s3_ptr;
    s4_has <= s3_has;
  end

  // Each bank select has two copies, one for the decoder and one for the raw
  // bypass, so neither drives all 39 bits of four banks. The raw copy is
  // zero without a read, which leaves the raw word unused.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      s4_bank[b] <= s3_ptr[1:0] == 2'(b);
      s4_bank_raw[b] <= deq_rd_valid[b];
    end
  end

  // The entry for stage 4 is read one-hot in stage 3, with the decision and
  // the append of that cycle merged in, so stage 4 starts from flops.
  always_comb begin
    s3_entry_head = '0;
    s3_entry_tail = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      s3_entry_head = s3_entry_head | ({$bits(qm_qe_head_t){s3_select[i]}} & head_side[i]);
      s3_entry_tail = s3_entry_tail | ({$bits(qm_qe_tail_t){s3_select[i]}} & tail_side[i]);
    end
  end

  always_ff @(posedge clk) begin
    s4_entry_head <= s3_entry_head;
    s4_entry_tail <= s3_entry_tail.tail;
    s4_entry_pend <= s3_entry_tail.pend;
    s4_count_inc <= s3_entry_head.deq_count + 15'd1;
    if (dec_we && dec_index == s3_index) begin
      s4_entry_head <= dec_head;
      s4_count_inc <= count_inc_after;
    end
    if (append_we && append_index == s3_index) begin
      s4_entry_tail <= append_tail.tail;
      s4_entry_pend <= append_tail.pend;
      if (append_restart) begin
        s4_entry_head.walk.head <= append_head;
        s4_entry_head.walk.taken <= 1'b0;
      end
    end
  end

  // stage 4: read data and correction
  always_comb begin
    s4_macro_code = '0;
    s4_forward_code = '0;
    s4_forwarded = 1'b0;
    s4_raw_macro = '0;
    for (int b = 0; b < 4; b++) begin
      s4_macro_code = s4_macro_code | ({39{s4_bank[b]}} & deq_rd_code[b]);
      s4_forward_code = s4_forward_code | ({39{s4_bank[b]}} & deq_rd_forward[b]);
      s4_forwarded = s4_forwarded | (s4_bank[b] & deq_rd_forwarded[b]);
      s4_raw_macro = s4_raw_macro | ({32{s4_bank_raw[b]}} & deq_rd_code[b][31:0]);
    end
  end

  // The bank's forwarded entry and its match flag come late, after the
  // bank's compare in this cycle. The follower's pointer from that entry is
  // its plain successor, which leaves out correction, and the flag selects
  // it at the end. Only a test write's flips can put an error into a
  // forwarded entry, so for a read of its cell while it is the cell's newest
  // write, the clean data word of the configuration request stands in. The
  // test flag is sampled with the bank's address cycle, as the bank's own
  // forwarding state is.
  always_ff @(posedge clk)
    s4_test_live <= test_current;

  assign s4_forward_test = s4_test_live & (s4_ptr == test_cell);
  assign s4_code = s4_forwarded ? s4_forward_code : s4_macro_code;
  assign s4_syndrome = qm_qe_syndrome(s4_macro_code);

  qm_secded_dec u_decode (
    .code          (s4_code),
    .data          (s4_data),
    .corrected     (s4_corrected),
    .uncorrectable (s4_uncorrectable)
  );

  assign s4_tail = ~s4_walk.in_copy & (s4_entry_tail == s4_ptr);

  // link entries written after this read was sampled, or still queued
  assign s4_link_match[0] = link_pending[0] & (link_cell[0] == s4_ptr);
  assign s4_link_match[1] = link_pending[1] & (link_cell[1] == s4_ptr);
  assign s4_link_match[2] = accepted_valid & (accepted_cell == s4_ptr);
  assign s4_link_match[3] = candidate_valid & (candidate_cell == s4_ptr);

  always_comb begin
    if (s4_link_match[0])
      s4_link_word = link_word[0];
    else if (s4_link_match[1])
      s4_link_word = link_word[1];
    else
      s4_link_word = accepted_word;
  end

  // successor for the request one behind
  always_comb begin
    if (s4_tail) begin
      s4_raw_word = {13'd0, s4_entry_pend};
      s4_forward_word = {13'd0, s4_entry_pend};
    end else if (|s4_link_match[2:0]) begin
      s4_raw_word = s4_link_word;
      s4_forward_word = s4_link_word;
    end else begin
      s4_raw_word = s4_raw_macro;
      s4_forward_word = s4_forward_test ? test_word : s4_forward_code[31:0];
    end
  end

  // The walk state carried with the request one behind follows the word that
  // its read took: the macro data with the follower's own correction, or the
  // forwarded entry as it is. The decoder's output goes to stage 5 alone.
  assign s4_walk_word = s4_forwarded ? s4_forward_word : s4_fixed_word;
  assign s4_successor = s4_has ? qm_qe_successor(s4_walk, s4_walk_word, s4_tail) : s4_walk;

  // bank pointer for the request one behind, corrected last
  assign s4_coded = s4_has & ~s4_tail & ~(|s4_link_match[2:0]);

  qm_qe_follow u_follow (
    .walk     (s4_walk),
    .has      (s4_has),
    .tail     (s4_tail),
    .coded    (s4_coded),
    .syndrome (s4_syndrome),
    .raw_word (s4_raw_word),
    .next_ptr (s4_macro_ptr),
    .next_has (s4_macro_has),
    .fixed_word (s4_fixed_word)
  );

  assign s4_forward_successor = s4_has ? qm_qe_successor(s4_walk, s4_forward_word, s4_tail) : s4_walk;
  assign s4_next_ptr = s4_forwarded ? qm_qe_pointer(s4_forward_successor) : s4_macro_ptr;
  assign s4_next_has = s4_forwarded ? qm_qe_has_pointer(s4_forward_successor) : s4_macro_has;

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid & ~flush;
    s5_queue <= s4_queue;
    s5_index <= s4_index;
    s5_walk <= merge_append(s4_walk, s4_index);
    s5_ptr <= s4_ptr;
    s5_has <= s4_has;
    s5_data <= s4_data;
    s5_corrected <= s4_corrected;
    s5_uncorrectable <= s4_uncorrectable;
    // an append at this edge moves the tail past the cell
    s5_tail <= s4_tail & ~(append_we && append_index == s4_index);
    s5_link_hit <= |s4_link_match[2:0];
    s5_link_word <= s4_link_word;
    s5_candidate_hit <= s4_link_match[3];
    s5_candidate_word <= candidate_word;
  end

  // stage 5: predicted successor for the requests behind
  always_comb begin
    if (s5_tail)
      s5_word = {13'd0, s5_entry_pend};
    else if (s5_link_hit)
      s5_word = s5_link_word;
    else if (s5_candidate_hit && linked_last)
      s5_word = s5_candidate_word;
    else
      s5_word = s5_data;
  end

  assign s5_successor = s5_has ? qm_qe_successor(s5_walk, s5_word, s5_tail) : s5_walk;

  // Stage 5 decides against its own copy of the entry, carried from stage 4
  // with the decision and the append of that cycle merged in.
  always_ff @(posedge clk) begin
    s5_entry_head <= s4_entry_head;
    s5_entry_tail <= s4_entry_tail;
    s5_entry_pend <= s4_entry_pend;
    s5_count_inc <= s4_count_inc;
    if (dec_we && dec_index == s4_index) begin
      s5_entry_head <= dec_head;
      s5_count_inc <= count_inc_after;
    end
    if (append_we && append_index == s4_index) begin
      s5_entry_tail <= append_tail.tail;
      s5_entry_pend <= append_tail.pend;
      if (append_restart) begin
        s5_entry_head.walk.head <= append_head;
        s5_entry_head.walk.taken <= 1'b0;
      end
    end
  end

  assign entry_head = s5_entry_head;
  assign decide_busy = s5_valid;
  assign expected = qm_qe_pointer(entry_head.walk);
  assign expected_valid = qm_qe_has_pointer(entry_head.walk);
  assign took_tail = ~entry_head.walk.in_copy & (s5_entry_tail == s5_ptr);

  always_comb begin
    word_corrected = 1'b0;
    word_error = 1'b0;
    if (took_tail) begin
      word = {13'd0, s5_entry_pend};
    end else if (s5_link_hit) begin
      word = s5_link_word;
    end else if (s5_candidate_hit && linked_last) begin
      word = s5_candidate_word;
    end else begin
      word = s5_data;
      word_corrected = s5_corrected;
      word_error = s5_uncorrectable;
    end
  end

  // A request that read no cell and met an append after its read was made
  // before the element's notice, so it is answered empty. It must be the
  // element that the entry expects next; any other miss is a wrong prediction.
  assign s5_late = ~s5_has & qm_qe_has_pointer(s5_walk) & (qm_qe_pointer(s5_walk) == expected);

  assign stopped = entry_head.stopped;
  assign empty = ~stopped & (~expected_valid | s5_late);
  assign replay = s5_valid & ~stopped & expected_valid & ~s5_late & (~s5_has | (s5_ptr != expected));
  assign good = s5_valid & ~stopped & expected_valid & s5_has & (s5_ptr == expected);

  assign flush = replay;
  assign retire = s5_valid & ~replay;

  // The dequeued count travels with its successor, both computed from flops,
  // so the decision only selects between them.
  assign count_after = word_error ? entry_head.deq_count : s5_count_inc;
  assign count_inc_after = word_error ? s5_count_inc : qm_qe_increment(s5_count_inc);

  always_comb begin
    dec_head = entry_head;
    dec_head.deq_count = count_after;
    if (word_error)
      dec_head.stopped = 1'b1;
    else
      dec_head.walk = qm_qe_successor(entry_head.walk, word, took_tail);
  end

  assign dec_we = good;
  assign dec_index = s5_index;
  assign dec_take = good & took_tail & ~word_error;

  // descriptor
  always_comb begin
    descriptor = 64'd0;
    descriptor[61:53] = s5_queue;
    if (stopped || (good && word_error)) begin
      descriptor[63:62] = 2'd3;
      descriptor[52:40] = stopped ? expected : s5_ptr;
    end else if (empty) begin
      descriptor[63:62] = 2'd2;
    end else begin
      descriptor[63:62] = 2'd0;
      descriptor[52:40] = s5_ptr;
      descriptor[14] = word_corrected;
      if (entry_head.walk.in_copy) begin
        descriptor[38] = word[17];
        descriptor[37:32] = word[16:11];
        descriptor[31:28] = entry_head.walk.fanout;
      end else if (word[18]) begin
        descriptor[39] = 1'b1;
        descriptor[31:28] = word[4:1];
        descriptor[27:15] = word[17:5];
      end else begin
        descriptor[38] = word[17];
        descriptor[37:32] = word[16:11];
      end
    end
  end

  assign deq_out_valid = retire;
  assign deq_out_data = descriptor;
  assign cnt_corrected = good & word_corrected;
  assign cnt_uncorrectable = good & word_error;
  assign cnt_empty = s5_valid & empty;

  // entries with a request in stages 2 to 5
  always_comb begin
    busy = '0;
    if (s2_valid)
      busy[s2_index] = 1'b1;
    if (s3_valid)
      busy[s3_index] = 1'b1;
    if (s4_valid)
      busy[s4_index] = 1'b1;
    if (s5_valid)
      busy[s5_index] = 1'b1;
  end

endmodule
