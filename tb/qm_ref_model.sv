// Reference model of the queue manager, as seen at its ports
package qm_ref_model_pkg;

  // bench-wide state
  longint cycle = 0;
  int     errors = 0;
  int unsigned rng_state = 32'h1234_5678;

  // Trial of a forwarding case, for a coverage probe bound into the link
  // banks outside the bench. expect: 0 any source, 1 the write queue, 2 the
  // retry register.
  int     probe_trial = -1;
  string  probe_group = "";
  int     probe_target = -1;
  int     probe_expect = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void seed_random(int unsigned seed);
    rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0)
      rng_state = 1;
  endfunction

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // uniform in lo..hi
  function automatic int urange(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // cell ownership
  localparam byte FREE = 0;
  localparam byte WRITER = 1;
  localparam byte QUEUED = 2;
  localparam byte DELIVERED = 3;
  localparam byte PAYLOAD = 4;
  localparam byte COPY = 5;
  localparam byte LEAKED = 6;

  // one expected egress cell
  typedef struct packed {
    bit        copy;
    bit        eop;
    bit [5:0]  len;
    bit [3:0]  fanout;
    bit [12:0] payload;
    bit [12:0] ptr;
  } expect_t;

  // one expected configuration response
  typedef struct packed {
    bit [3:0]  op;
    bit [12:0] address;
    bit        error;
    bit [31:0] mask;
    bit [31:0] data;
  } response_t;

  class qm_ref_model;

    byte       state [8192];
    int        need [8192];
    int        released [8192];
    int        delivered [8192];
    byte       injected [8192];
    bit [31:0] entry [8192];
    bit        entry_known [8192];
    int        allocated;

    expect_t   queue_cells [512][$];
    longint    request_cycle [512][$];
    bit        request_backed [512][$];
    bit        request_counted [512][$];
    bit        request_watched [512][$];
    int        request_extra [512][$];
    int        occupancy [512];
    bit [5:0]  limit [512];
    bit        stopped [512];
    int        outstanding;

    bit [8:0]  member [256][12];
    int        members [256];
    bit [8:0]  staging [12];

    bit [17:0] notices [$];
    response_t responses [$];
    bit [31:0] response_log [$];
    int        responses_seen;

    // counters since the last clear: corrected, uncorrectable, refused packets,
    // refused copies, empty requests, malformed
    int        counter [6];

    // latency bound on requests made while watched
    bit        latency_watch = 0;
    int        latency_bound = 7;
    int        watched_max;
    int        watched_count;
    int        watched_late;

    // A configuration response that takes the egress port delays the
    // descriptors behind it by one cycle, so requests made while one is due
    // are given that many cycles more and are counted apart.
    int        latency_extra = 0;
    int        extra_max;
    int        extra_count;

    // the last egress descriptor of a request, for the scheduler's counts
    int        answer_queue;
    int        answer_kind;
    bit        answer_counted;

    // statistics
    int        latency_max;
    longint    latency_sum;
    int        latency_count;
    int        egress_cells;
    int        corrected_seen;
    int        error_descriptors;
    int        empty_descriptors;
    int        copies_seen;

    function new();
      clear();
    endfunction

    // state after reset: every cell free, every queue empty with limit code 63
    function void clear();
      for (int c = 0; c < 8192; c++) begin
        state[c] = FREE;
        need[c] = 0;
        released[c] = 0;
        delivered[c] = 0;
        injected[c] = 0;
        entry_known[c] = 0;
      end
      allocated = 0;
      for (int q = 0; q < 512; q++) begin
        queue_cells[q].delete();
        request_cycle[q].delete();
        request_backed[q].delete();
        request_counted[q].delete();
        request_watched[q].delete();
        request_extra[q].delete();
        occupancy[q] = 0;
        limit[q] = 6'd63;
        stopped[q] = 0;
      end
      outstanding = 0;
      for (int g = 0; g < 256; g++) begin
        members[g] = 0;
        for (int s = 0; s < 12; s++)
          member[g][s] = 0;
      end
      for (int s = 0; s < 12; s++)
        staging[s] = 0;
      notices.delete();
      responses.delete();
      for (int i = 0; i < 6; i++)
        counter[i] = 0;
    endfunction

    function void set_state(int c, byte value);
      if (state[c] == FREE && value != FREE)
        allocated++;
      if (state[c] != FREE && value == FREE) begin
        allocated--;
        injected[c] = 0;
        entry_known[c] = 0;
      end
      state[c] = value;
    endfunction

    function int free_expected();
      return 8191 - allocated;
    endfunction

    // free cells offered and taken
    function void check_offer(bit [12:0] ptr);
      if (ptr == 0)
        fail("cell 0 offered to the writer");
      else if (state[ptr] != FREE)
        fail($sformatf("cell %0d offered while allocated (state %0d)", ptr, state[ptr]));
    endfunction

    // a link write from the writer replaces whatever configuration wrote
    function void link_written(bit [12:0] ptr);
      injected[ptr] = 0;
      entry_known[ptr] = 0;
    endfunction

    function void take(bit [12:0] ptr);
      check_offer(ptr);
      set_state(ptr, WRITER);
    endfunction

    function bit fits(int q, int cells);
      return occupancy[q] + cells <= int'(limit[q]) * 128;
    endfunction

    // a descriptor accepted by the block, with the cells and lengths of its packet
    function void accept(bit [63:0] desc, bit [12:0] cells [$], bit [5:0] lengths [$],
                         bit [31:0] expect_data, bit [31:0] expect_mask);
      bit [1:0] kind;
      kind = desc[63:62];
      case (kind)
        2'd0: accept_unicast(desc, cells, lengths);
        2'd1: accept_multicast(desc, cells, lengths);
        2'd2: accept_config(desc, expect_data, expect_mask);
        default: counter[5]++;
      endcase
    endfunction

    function void accept_unicast(bit [63:0] desc, bit [12:0] cells [$], bit [5:0] lengths [$]);
      int q;
      int n;
      bit walk_ended;
      bit broken;
      expect_t e;
      q = desc[61:53];
      n = desc[26:19];
      if (n == 0) begin
        counter[5]++;
        return;
      end
      if (cells.size() != n || cells[0] != desc[52:40] || cells[n-1] != desc[39:27])
        fail("bench: unicast job does not match its descriptor");
      // the block writes the tail's entry from the descriptor
      injected[cells[n-1]] = 0;
      entry_known[cells[n-1]] = 0;
      if (fits(q, n)) begin
        for (int i = 0; i < n; i++) begin
          e = '0;
          e.ptr = cells[i];
          e.len = lengths[i];
          e.eop = (i == n - 1);
          queue_cells[q].push_back(e);
          set_state(cells[i], QUEUED);
        end
        occupancy[q] += n;
        notices.push_back({1'b0, q[8:0], n[7:0]});
      end else begin
        counter[2]++;
        // the walk ends at a cell whose entry has a double error or a null
        // next; the cells after it stay allocated until the next reset
        walk_ended = 0;
        for (int i = 0; i < n; i++) begin
          broken = i < n - 1 && (injected[cells[i]] == 2 || (entry_known[cells[i]] && entry[cells[i]][31:19] == 0));
          set_state(cells[i], walk_ended ? LEAKED : FREE);
          if (broken)
            walk_ended = 1;
        end
      end
    endfunction

    function void accept_multicast(bit [63:0] desc, bit [12:0] cells [$], bit [5:0] lengths [$]);
      int g;
      int n;
      int fanout;
      int admitted;
      int q;
      expect_t e;
      g = desc[61:54];
      n = desc[26:19];
      if (n == 0 || n == 255) begin
        counter[5]++;
        return;
      end
      if (cells.size() != n || cells[0] != desc[52:40] || cells[n-1] != desc[39:27])
        fail("bench: multicast job does not match its descriptor");
      injected[cells[n-1]] = 0;
      entry_known[cells[n-1]] = 0;
      fanout = members[g];
      admitted = 0;
      for (int s = 0; s < fanout; s++) begin
        q = member[g][s];
        if (fits(q, n + 1)) begin
          e = '0;
          e.copy = 1;
          e.fanout = fanout[3:0];
          e.payload = cells[0];
          queue_cells[q].push_back(e);
          for (int i = 0; i < n; i++) begin
            e = '0;
            e.ptr = cells[i];
            e.len = lengths[i];
            e.eop = (i == n - 1);
            e.fanout = fanout[3:0];
            queue_cells[q].push_back(e);
          end
          occupancy[q] += n + 1;
          notices.push_back({1'b1, q[8:0], 8'(n + 1)});
          admitted++;
        end else begin
          counter[3]++;
        end
      end
      for (int i = 0; i < n; i++) begin
        if (admitted == 0) begin
          set_state(cells[i], FREE);
        end else begin
          set_state(cells[i], PAYLOAD);
          need[cells[i]] = admitted;
          released[cells[i]] = 0;
          delivered[cells[i]] = 0;
        end
      end
    endfunction

    function void accept_config(bit [63:0] desc, bit [31:0] expect_data, bit [31:0] expect_mask);
      response_t r;
      bit [3:0]  op;
      bit [12:0] address;
      bit [5:0]  flip_a;
      bit [5:0]  flip_b;
      bit [31:0] data;
      int        g;
      int        q;
      int        flips;
      op = desc[61:58];
      address = desc[57:45];
      flip_a = desc[44:39];
      flip_b = desc[38:33];
      data = desc[31:0];
      r = '0;
      r.op = op;
      r.address = address;
      case (op)
        4'd0: begin
          r.mask = '1;
          r.data = 32'h4951_4D01;
        end
        4'd1: begin
          if (address[3:0] < 12)
            staging[address[3:0]] = data[8:0];
        end
        4'd2: begin
          g = address[7:0];
          members[g] = data[3:0];
          for (int s = 0; s < 12; s++)
            member[g][s] = staging[s];
        end
        4'd3: begin
          g = address[7:0];
          r.mask[15:12] = 4'hF;
          r.data[15:12] = members[g][3:0];
          if (data[3:0] < members[g]) begin
            r.mask[8:0] = '1;
            r.data[8:0] = member[g][data[3:0]];
          end
        end
        4'd4: begin
          limit[address[8:0]] = data[5:0];
        end
        4'd5: begin
          q = address[8:0];
          r.mask[21] = 1;
          r.data[21] = stopped[q];
          r.mask[19:14] = '1;
          r.data[19:14] = limit[q];
        end
        4'd6: begin
          q = address[8:0];
          r.error = !stopped[q];
          if (stopped[q]) begin
            foreach (queue_cells[q][i])
              if (!queue_cells[q][i].copy)
                set_state(queue_cells[q][i].ptr, LEAKED);
            queue_cells[q].delete();
            occupancy[q] = 0;
            stopped[q] = 0;
          end
        end
        4'd7: begin
        end
        4'd8: begin
          for (int i = 0; i < 6; i++)
            counter[i] = 0;
        end
        4'd9: begin
          entry[address] = data;
          entry_known[address] = 1;
          // flip values 40 to 63 invert nothing
          flips = 0;
          if (flip_a != 0 && flip_a <= 39)
            flips++;
          if (flip_b != 0 && flip_b <= 39 && flip_b != flip_a)
            flips++;
          injected[address] = byte'(flips);
        end
        4'd10: begin
          // a double error has no corrected entry, only the error flag
          if (entry_known[address]) begin
            r.error = injected[address] == 2;
            r.mask = injected[address] == 2 ? 32'd0 : '1;
            r.data = entry[address];
          end
        end
        default: r.error = 1;
      endcase
      if (expect_mask != 0) begin
        r.mask = expect_mask;
        r.data = expect_data;
      end
      responses.push_back(r);
    endfunction

    // scheduler notices, in append order; returns 1 for a copy
    function bit notice(bit [8:0] q, bit [7:0] cells);
      bit [17:0] want;
      if (notices.size() == 0) begin
        fail($sformatf("unexpected notice queue %0d cells %0d", q, cells));
        return 0;
      end
      want = notices.pop_front();
      if (want[16:0] != {q, cells})
        fail($sformatf("notice queue %0d cells %0d, expected queue %0d cells %0d", q, cells, want[16:8], want[7:0]));
      return want[17];
    endfunction

    // A dequeue request. It is backed when the scheduler held a cell of the
    // queue notified before the request's cycle, and counted when the
    // scheduler took one of its request counts for it.
    function void request(int q, bit backed, bit counted);
      request_cycle[q].push_back(cycle);
      request_backed[q].push_back(backed);
      request_counted[q].push_back(counted);
      request_watched[q].push_back(latency_watch);
      request_extra[q].push_back(latency_extra);
      outstanding++;
    endfunction

    // an egress descriptor, first valid in cycle first; returns the release
    // fanout for a kind 0 cell, or -1 when there is nothing to release
    function int egress(bit [63:0] d, longint first);
      bit [1:0] kind;
      int       q;
      bit       backed;
      int       latency;
      bit       watched;
      int       extra;
      bit [12:0] ptr;
      expect_t  e;
      response_t r;
      kind = d[63:62];
      answer_queue = -1;
      if (kind == 2'd1) begin
        if (responses.size() == 0) begin
          fail($sformatf("unexpected configuration response %h", d));
          return -1;
        end
        r = responses.pop_front();
        if (d[61:58] != r.op || d[57:45] != r.address)
          fail($sformatf("response op %0d address %0d, expected op %0d address %0d", d[61:58], d[57:45], r.op, r.address));
        if (d[44] != r.error)
          fail($sformatf("response op %0d address %0d error flag %0d, expected %0d", r.op, r.address, d[44], r.error));
        if (((d[31:0] ^ r.data) & r.mask) != 0)
          fail($sformatf("response op %0d address %0d data %h, expected %h under mask %h", r.op, r.address, d[31:0], r.data, r.mask));
        response_log.push_back(d[31:0]);
        responses_seen++;
        return -1;
      end
      q = d[61:53];
      if (request_cycle[q].size() == 0) begin
        fail($sformatf("descriptor %h for queue %0d without a request", d, q));
        return -1;
      end
      latency = int'(first - request_cycle[q][0]);
      backed = request_backed[q].pop_front();
      watched = request_watched[q].pop_front();
      extra = request_extra[q].pop_front();
      answer_queue = q;
      answer_kind = kind;
      answer_counted = request_counted[q].pop_front();
      outstanding--;
      if (latency > latency_max)
        latency_max = latency;
      latency_sum += latency;
      latency_count++;
      if (watched && extra == 0) begin
        watched_count++;
        if (latency > watched_max)
          watched_max = latency;
      end
      if (watched && extra != 0) begin
        extra_count++;
        if (latency > extra_max)
          extra_max = latency;
      end
      if (watched && latency > latency_bound + extra) begin
        watched_late++;
        fail($sformatf("queue %0d: descriptor kind %0d cell %0d for the request of cycle %0d valid in cycle %0d, latency %0d, expected at most %0d",
                       q, kind, d[52:40], request_cycle[q][0], first, latency, latency_bound + extra));
      end
      void'(request_cycle[q].pop_front());
      if (d[13:0] != 0)
        fail($sformatf("descriptor %h: bits 13:0 not zero", d));
      if (stopped[q]) begin
        if (kind != 2'd3)
          fail($sformatf("queue %0d stopped, descriptor kind %0d, expected 3", q, kind));
        error_descriptors++;
        return -1;
      end
      // a request without a cell notified before its cycle gets kind 2, or
      // the first cell of an element that is appended but not yet notified
      if (!backed && (kind == 2'd2 || queue_cells[q].size() == 0)) begin
        if (kind != 2'd2)
          fail($sformatf("queue %0d empty, descriptor kind %0d, expected 2", q, kind));
        else
          counter[4]++;
        empty_descriptors++;
        return -1;
      end
      if (queue_cells[q].size() == 0) begin
        fail($sformatf("queue %0d: descriptor %h, but the model holds no cell", q, d));
        return -1;
      end
      e = queue_cells[q][0];
      if (!e.copy && injected[e.ptr] == 2) begin
        if (kind != 2'd3 || d[52:40] != e.ptr)
          fail($sformatf("queue %0d: descriptor %h, expected kind 3 for cell %0d", q, d, e.ptr));
        stopped[q] = 1;
        counter[1]++;
        error_descriptors++;
        return -1;
      end
      if (kind != 2'd0) begin
        fail($sformatf("queue %0d: descriptor kind %0d, expected kind 0 cell %0d", q, kind, e.ptr));
        return -1;
      end
      void'(queue_cells[q].pop_front());
      occupancy[q]--;
      egress_cells++;
      ptr = d[52:40];
      if (d[31:28] != e.fanout)
        fail($sformatf("queue %0d cell %0d fanout %0d, expected %0d", q, ptr, d[31:28], e.fanout));
      if (e.copy) begin
        copies_seen++;
        if (!d[39])
          fail($sformatf("queue %0d cell %0d: copy bit clear, expected a copy cell", q, ptr));
        if (d[27:15] != e.payload)
          fail($sformatf("queue %0d copy cell %0d payload head %0d, expected %0d", q, ptr, d[27:15], e.payload));
        if (ptr == 0 || state[ptr] != FREE)
          fail($sformatf("queue %0d copy cell %0d is not a free cell (state %0d)", q, ptr, state[ptr]));
        if (d[14] != (injected[ptr] == 1))
          fail($sformatf("queue %0d copy cell %0d corrected flag %0d, expected %0d", q, ptr, d[14], injected[ptr] == 1));
        if (d[14]) begin
          corrected_seen++;
          counter[0]++;
        end
        set_state(ptr, COPY);
        return 0;
      end
      if (d[39])
        fail($sformatf("queue %0d cell %0d: copy bit set, expected cell %0d", q, ptr, e.ptr));
      if (ptr != e.ptr) begin
        fail($sformatf("queue %0d cell %0d, expected cell %0d", q, ptr, e.ptr));
        return -1;
      end
      if (d[38] != e.eop || d[37:32] != e.len)
        fail($sformatf("queue %0d cell %0d eop %0d length %0d, expected eop %0d length %0d", q, ptr, d[38], d[37:32], e.eop, e.len));
      if (d[14] != (injected[ptr] == 1))
        fail($sformatf("queue %0d cell %0d corrected flag %0d, expected %0d", q, ptr, d[14], injected[ptr] == 1));
      if (d[14]) begin
        corrected_seen++;
        counter[0]++;
      end
      if (e.fanout == 0) begin
        set_state(ptr, DELIVERED);
        return 0;
      end
      delivered[ptr]++;
      if (delivered[ptr] > need[ptr])
        fail($sformatf("payload cell %0d delivered %0d times for %0d copies", ptr, delivered[ptr], need[ptr]));
      return e.fanout;
    endfunction

    // releases of the reader
    function void release_cell(bit [12:0] ptr, bit [3:0] fanout);
      if (fanout == 0) begin
        if (state[ptr] != DELIVERED && state[ptr] != COPY)
          fail($sformatf("bench: release of cell %0d in state %0d", ptr, state[ptr]));
        set_state(ptr, FREE);
        return;
      end
      if (state[ptr] != PAYLOAD || released[ptr] >= delivered[ptr]) begin
        fail($sformatf("bench: payload release of cell %0d in state %0d", ptr, state[ptr]));
        return;
      end
      released[ptr]++;
      if (released[ptr] == need[ptr])
        set_state(ptr, FREE);
    endfunction

    function bit idle();
      return notices.size() == 0 && responses.size() == 0 && outstanding == 0;
    endfunction

    function int cells_queued();
      int total;
      total = 0;
      for (int q = 0; q < 512; q++)
        total += queue_cells[q].size();
      return total;
    endfunction

  endclass

  qm_ref_model model = new();

endpackage
