// Scheduler peer: credits, request counts from notices, dequeue requests
package qm_tb_scheduler_pkg;

  import qm_ref_model_pkg::*;

  localparam int SERVE_NONE = 0;
  localparam int SERVE_CELLS = 1;
  localparam int SERVE_ELEMENTS = 2;

  class qm_tb_scheduler;

    int        credits;
    int        count [512];
    int        fresh [512];
    longint    fresh_cycle [512];
    int        elements [512][$];
    int        active [$];
    int        direct [$];

    // knobs
    int        mode = SERVE_CELLS;
    int        request_percent = 100;
    int        queue_low = 0;
    int        queue_high = 511;
    int        first_queue = -1;
    int        repeat_queues [$];
    int        repeat_turn = 0;

    int        burst_queue = -1;
    int        burst_left = 0;

    bit        deq_valid;
    bit [8:0]  deq_queue;

    int        requests;

    function new();
      drop();
    endfunction

    // online fell: counts dropped, credits back to the initial 16
    function void drop();
      for (int q = 0; q < 512; q++) begin
        count[q] = 0;
        fresh[q] = 0;
        fresh_cycle[q] = -1;
        elements[q].delete();
      end
      active.delete();
      direct.delete();
      credits = 16;
      burst_queue = -1;
      burst_left = 0;
      deq_valid = 0;
    endfunction

    function bit idle();
      return active.size() == 0 && direct.size() == 0 && credits >= 16;
    endfunction

    function void notice(int q, int cells);
      if (count[q] <= 0 && count[q] + cells > 0)
        active.push_back(q);
      count[q] += cells;
      elements[q].push_back(cells);
      if (fresh_cycle[q] != cycle)
        fresh[q] = 0;
      fresh[q] += cells;
      fresh_cycle[q] = cycle;
    endfunction

    // A kind 2 answer to a request that took a count gives the count back,
    // since the cell is still to come. A cell given to a request that took
    // none is taken from the count of its notice, which follows.
    function void empty_answer(int q);
      if (count[q] <= 0 && count[q] + 1 > 0)
        active.push_back(q);
      count[q]++;
      if (elements[q].size() == 0)
        elements[q].push_back(1);
      else
        elements[q][0]++;
    endfunction

    function void early_cell(int q);
      int index [$];
      count[q]--;
      if (count[q] == 0) begin
        index = active.find_first_index(x) with (x == q);
        if (index.size() != 0)
          active.delete(index[0]);
      end
    endfunction

    // a stopped queue was flushed: its counts go
    function void forget(int q);
      int index [$];
      count[q] = 0;
      elements[q].delete();
      index = active.find_first_index(x) with (x == q);
      if (index.size() != 0)
        active.delete(index[0]);
    endfunction

    function void credit();
      credits++;
      if (credits > 16) begin
        fail("sch_credit pulse without a credit outstanding");
        credits = 16;
      end
    endfunction

    function bit take_count(int q);
      int index [$];
      if (count[q] <= 0)
        return 0;
      count[q]--;
      elements[q][0]--;
      if (elements[q][0] == 0)
        void'(elements[q].pop_front());
      if (count[q] == 0) begin
        index = active.find_first_index(x) with (x == q);
        if (index.size() != 0)
          active.delete(index[0]);
      end
      return 1;
    endfunction

    function int pick();
      int tries;
      int q;
      if (active.size() == 0)
        return -1;
      for (tries = 0; tries < 8; tries++) begin
        q = active[urange(0, active.size() - 1)];
        if (q >= queue_low && q <= queue_high)
          return q;
      end
      foreach (active[i])
        if (active[i] >= queue_low && active[i] <= queue_high)
          return active[i];
      return -1;
    endfunction

    // request for the next edge, if any
    function void drive(bit online);
      int q;
      deq_valid = 0;
      if (!online || credits == 0)
        return;
      q = -1;
      if (direct.size() != 0) begin
        q = direct.pop_front();
      end else if (repeat_queues.size() != 0) begin
        q = repeat_queues[repeat_turn % repeat_queues.size()];
        repeat_turn++;
      end else if (mode == SERVE_ELEMENTS) begin
        if (burst_left == 0 || count[burst_queue] <= 0) begin
          if (!chance(request_percent))
            return;
          burst_queue = pick();
          if (burst_queue < 0)
            return;
          burst_left = elements[burst_queue][0];
        end
        q = burst_queue;
        burst_left--;
      end else if (mode == SERVE_CELLS) begin
        if (!chance(request_percent))
          return;
        if (first_queue >= 0 && count[first_queue] > 0)
          q = first_queue;
        else
          q = pick();
      end
      if (q < 0)
        return;
      deq_valid = 1;
      deq_queue = q[8:0];
    endfunction

    // The request was sampled with online high. Cells notified in the
    // request's own cycle do not back it.
    function void sent();
      bit backed;
      bit counted;
      backed = count[deq_queue] - (fresh_cycle[deq_queue] == cycle ? fresh[deq_queue] : 0) > 0;
      counted = take_count(deq_queue);
      credits--;
      requests++;
      model.request(deq_queue, backed, counted);
    endfunction

  endclass

endpackage
