// Top-level testbench of irsina_qm
module irsina_qm_tb;

  import qm_ref_model_pkg::*;
  import qm_tb_writer_pkg::*;
  import qm_tb_scheduler_pkg::*;
  import qm_tb_reader_pkg::*;

  // ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        sch_deq_valid = 0;
  logic [8:0]  sch_deq_queue = 0;
  logic        sch_enq_valid;
  logic [8:0]  sch_enq_queue;
  logic [7:0]  sch_enq_cells;
  logic        sch_credit;
  logic        sch_online;
  logic        ing_cell_valid;
  logic [12:0] ing_cell_ptr;
  logic        ing_cell_ready = 0;
  logic        ing_link_valid = 0;
  logic [12:0] ing_link_cell = 0;
  logic [12:0] ing_link_next = 0;
  logic [5:0]  ing_link_len = 0;
  logic        ing_link_ready;
  logic        ing_desc_valid = 0;
  logic [63:0] ing_desc_data = 0;
  logic        ing_desc_ready;
  logic        ing_online;
  logic        egr_desc_valid;
  logic [63:0] egr_desc_data;
  logic        egr_desc_ready = 0;
  logic        egr_rel_valid = 0;
  logic [12:0] egr_rel_ptr = 0;
  logic [3:0]  egr_rel_fanout = 0;
  logic        egr_rel_ready;
  logic        egr_online;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;
  logic        scan_en = 0;
  logic        scan_mode = 0;

  irsina_qm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sch_deq_valid  (sch_deq_valid),
    .sch_deq_queue  (sch_deq_queue),
    .sch_enq_valid  (sch_enq_valid),
    .sch_enq_queue  (sch_enq_queue),
    .sch_enq_cells  (sch_enq_cells),
    .sch_credit     (sch_credit),
    .sch_online     (sch_online),
    .ing_cell_valid (ing_cell_valid),
    .ing_cell_ptr   (ing_cell_ptr),
    .ing_cell_ready (ing_cell_ready),
    .ing_link_valid (ing_link_valid),
    .ing_link_cell  (ing_link_cell),
    .ing_link_next  (ing_link_next),
    .ing_link_len   (ing_link_len),
    .ing_link_ready (ing_link_ready),
    .ing_desc_valid (ing_desc_valid),
    .ing_desc_data  (ing_desc_data),
    .ing_desc_ready (ing_desc_ready),
    .ing_online     (ing_online),
    .egr_desc_valid (egr_desc_valid),
    .egr_desc_data  (egr_desc_data),
    .egr_desc_ready (egr_desc_ready),
    .egr_rel_valid  (egr_rel_valid),
    .egr_rel_ptr    (egr_rel_ptr),
    .egr_rel_fanout (egr_rel_fanout),
    .egr_rel_ready  (egr_rel_ready),
    .egr_online     (egr_online),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode)
  );

  qm_tb_writer    writer = new();
  qm_tb_scheduler scheduler = new();
  qm_tb_reader    reader = new();

  real    period_ns = 1.25;
  string  test_name = "workload";
  int     seed = 1;
  int     max_cycles = 400000;

  event   tick;

  // port state seen by the step
  bit     online = 0;
  bit     online_before = 0;
  bit     checks_armed = 0;
  longint reset_low_cycle = -1;
  longint reset_high_cycle = -1;
  int     reset_edges = 3;
  int     init_cycles [$];
  bit     egress_valid_before = 0;
  bit     egress_taken_before = 0;
  longint egress_first = 0;

  // offline pokes
  bit     poke_offline = 0;
  bit [8:0] poke_queue = 0;
  longint poke_release_until = 0;

  // throughput window
  bit     counting = 0;
  longint ops_descriptors = 0;
  longint ops_copies = 0;
  longint ops_requests = 0;
  longint window_cycles = 0;

  // link bank access under same-queue requests
  localparam int BANK_WAIT = 64;
  bit     bank_watch = 0;
  int     link_wait = 0;
  int     offer_gap = 0;
  int     link_wait_worst = 0;
  int     offer_gap_worst = 0;
  int     stretch_link_worst = 0;
  int     stretch_gap_worst = 0;
  longint stretch_cycles = 0;
  longint stretch_requests = 0;
  longint stretch_links = 0;

  longint desc_cycle = -1;

  // descriptors in request order, across queues
  bit     order_watch = 0;
  bit [8:0] order_requests [$];

  // first notice of one queue
  int     notice_queue = -1;
  longint notice_cycle = -1;

  bit     trace = 0;
  bit     offer_logging = 0;
  bit [12:0] offer_log [$];
  longint credit_takes [$];
  int     credit_delay [8];
  int     notices_seen = 0;

  // clock, from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // One clock domain: every port is on clk, so there is no transfer between
  // clocks to test. The step runs at the falling edge, so it sees the outputs
  // and the drives that the next rising edge will sample.
  initial begin
    forever begin
      @(negedge clk);
      step();
      -> tick;
    end
  end

  function automatic void check_offline_outputs(string why);
    if (ing_cell_valid || ing_link_ready || ing_desc_ready || egr_rel_ready || egr_desc_valid || sch_enq_valid || sch_credit)
      fail($sformatf("%s: handshake outputs not low (cell %0d link %0d desc %0d rel %0d egr %0d enq %0d credit %0d)", why,
                     ing_cell_valid, ing_link_ready, ing_desc_ready, egr_rel_ready, egr_desc_valid, sch_enq_valid, sch_credit));
  endfunction

  function automatic void step();
    int     fanout;
    bit     take;
    bit     is_copy;
    qm_job  job;

    cycle++;

    // outputs mean nothing before the reset has passed its two flops
    if (cycle < 4)
      return;

    // outputs at reset: zero from the third edge that samples rst_n low, or
    // from the first in test mode
    if (reset_low_cycle >= 0 && reset_high_cycle < 0 && cycle >= reset_low_cycle + reset_edges && (sch_online || ing_online || egr_online))
      fail("online outputs still high while rst_n is low");
    if (reset_low_cycle >= 0 && cycle >= reset_low_cycle + reset_edges && !sch_online) begin
      check_offline_outputs("reset and init");
      if (ing_online || egr_online || ing_cell_ptr != 0 || egr_desc_data != 0 || sch_enq_queue != 0 || sch_enq_cells != 0)
        fail("reset and init: outputs not at their reset value of zero");
    end

    online = sch_online;
    if (checks_armed && (ing_online != sch_online || egr_online != sch_online))
      fail($sformatf("online outputs differ: sch %0d ing %0d egr %0d", sch_online, ing_online, egr_online));

    // online fell: every peer drops what it holds
    if (online_before && !online) begin
      if (reset_low_cycle < 0)
        fail("online fell without a reset");
      model.clear();
      writer.drop();
      scheduler.drop();
      reader.drop();
      credit_takes.delete();
      egress_valid_before = 0;
    end

    if (!online_before && online) begin
      if (reset_high_cycle >= 0) begin
        init_cycles.push_back(int'(cycle - reset_high_cycle));
        if (cycle - reset_high_cycle > 2060 + 4)
          fail($sformatf("init took %0d cycles after reset", cycle - reset_high_cycle));
      end
      checks_armed = 1;
    end
    online_before = online;

    if (checks_armed && !online) begin
      check_offline_outputs("online low");
      credit_takes.delete();
    end

    // outputs of the cycle
    if (online) begin
      // credit return, due two cycles after the cycle of the take
      if (sch_credit) begin
        if (credit_takes.size() == 0) begin
          fail("sch_credit pulse without a descriptor taken");
        end else begin
          credit_delay[cycle - credit_takes[0] > 7 ? 7 : cycle - credit_takes[0]]++;
          void'(credit_takes.pop_front());
        end
        scheduler.credit();
      end
      if (credit_takes.size() != 0 && cycle - credit_takes[0] > 6) begin
        fail($sformatf("no sch_credit pulse for the descriptor taken in cycle %0d", credit_takes[0]));
        void'(credit_takes.pop_front());
      end
      if (trace && sch_enq_valid)
        $display("%0d notice queue %0d cells %0d", cycle, sch_enq_queue, sch_enq_cells);

      if (sch_enq_valid) begin
        if (sch_enq_queue == notice_queue && notice_cycle < 0)
          notice_cycle = cycle;
        is_copy = model.notice(sch_enq_queue, sch_enq_cells);
        scheduler.notice(sch_enq_queue, sch_enq_cells);
        notices_seen++;
        if (counting && is_copy)
          ops_copies++;
      end

      if (ing_cell_valid)
        model.check_offer(ing_cell_ptr);

      // offers may pause only briefly while cells beyond the reserve are free
      if (bank_watch) begin
        offer_gap = (!ing_cell_valid && model.free_expected() > 16) ? offer_gap + 1 : 0;
        if (offer_gap > stretch_gap_worst)
          stretch_gap_worst = offer_gap;
        if (offer_gap == BANK_WAIT + 1)
          fail($sformatf("no cell offered for %0d cycles with %0d cells free", BANK_WAIT + 1, model.free_expected()));
      end

      if (egr_desc_valid) begin
        if (!egress_valid_before || egress_taken_before)
          egress_first = cycle;
      end
    end

    // drive for the next rising edge
    writer.drive(online);
    scheduler.drive(online);
    reader.drive(online);

    ing_cell_ready = writer.cell_ready;
    ing_link_valid = writer.link_valid;
    ing_link_cell = writer.link_cell;
    ing_link_next = writer.link_next;
    ing_link_len = writer.link_len;
    ing_desc_valid = writer.desc_valid;
    ing_desc_data = writer.desc_data;
    sch_deq_valid = scheduler.deq_valid;
    sch_deq_queue = scheduler.deq_queue;
    egr_desc_ready = reader.desc_ready;
    egr_rel_valid = reader.rel_valid;
    egr_rel_ptr = reader.rel_ptr;
    egr_rel_fanout = reader.rel_fanout;

    // while offline, requests, releases and descriptors must be ignored
    if (!online && poke_offline && checks_armed) begin
      sch_deq_valid = 1;
      sch_deq_queue = poke_queue;
      egr_desc_ready = 1;
      ing_cell_ready = 1;
      if (cycle < poke_release_until) begin
        egr_rel_valid = 1;
        egr_rel_ptr = 13'(urange(1, 8191));
        egr_rel_fanout = 0;
      end
    end

    // transfers at the next rising edge
    if (online) begin
      if (bank_watch) begin
        link_wait = (ing_link_valid && !ing_link_ready) ? link_wait + 1 : 0;
        if (link_wait > stretch_link_worst)
          stretch_link_worst = link_wait;
        if (link_wait == BANK_WAIT + 1)
          fail($sformatf("link write of cell %0d not accepted after %0d cycles", ing_link_cell, BANK_WAIT + 1));
        stretch_cycles++;
        if (sch_deq_valid)
          stretch_requests++;
        if (ing_link_valid && ing_link_ready)
          stretch_links++;
      end

      if (sch_deq_valid) begin
        if (trace)
          $display("%0d request queue %0d", cycle, sch_deq_queue);
        scheduler.sent();
        if (order_watch)
          order_requests.push_back(sch_deq_queue);
        if (counting)
          ops_requests++;
      end

      if (ing_cell_valid && ing_cell_ready) begin
        writer.cell_taken(ing_cell_ptr);
        if (offer_logging)
          offer_log.push_back(ing_cell_ptr);
      end

      if (ing_link_valid && ing_link_ready) begin
        if (trace)
          $display("%0d link %0d next %0d", cycle, ing_link_cell, ing_link_next);
        writer.link_taken();
        writer.link_valid = 0;
      end

      if (ing_desc_valid && ing_desc_ready) begin
        if (trace)
          $display("%0d descriptor %h", cycle, ing_desc_data);
        job = writer.desc_taken();
        writer.desc_valid = 0;
        desc_cycle = cycle;
        if (counting && job.kind <= JOB_MULTICAST)
          ops_descriptors++;
      end

      if (egr_desc_valid) begin
        take = egr_desc_ready;
        if (take) begin
          fanout = model.egress(egr_desc_data, egress_first);
          if (fanout >= 0)
            reader.taken(egr_desc_data[52:40], fanout);
          if (model.answer_queue >= 0 && model.answer_kind == 2 && model.answer_counted)
            scheduler.empty_answer(model.answer_queue);
          if (model.answer_queue >= 0 && model.answer_kind == 0 && !model.answer_counted)
            scheduler.early_cell(model.answer_queue);
          if (egr_desc_data[63:62] != 2'd1)
            credit_takes.push_back(cycle);
          if (order_watch && egr_desc_data[63:62] != 2'd1) begin
            if (order_requests.size() == 0)
              fail($sformatf("descriptor %h for queue %0d without a request", egr_desc_data, egr_desc_data[61:53]));
            else if (egr_desc_data[61:53] != order_requests[0])
              fail($sformatf("descriptor %h for queue %0d, expected one for queue %0d in request order",
                             egr_desc_data, egr_desc_data[61:53], order_requests[0]));
            if (order_requests.size() != 0)
              void'(order_requests.pop_front());
          end
          if (trace)
            $display("%0d egress %h", cycle, egr_desc_data);
        end
        egress_valid_before = 1;
        egress_taken_before = take;
      end else begin
        egress_valid_before = 0;
      end

      if (egr_rel_valid && egr_rel_ready) begin
        if (trace)
          $display("%0d release %0d fanout %0d", cycle, egr_rel_ptr, egr_rel_fanout);
        reader.released();
      end

      if (counting)
        window_cycles++;
    end

    if (cycle >= max_cycles) begin
      $display("BENCH FAIL watchdog: %0d cycles without an end", cycle);
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------
  // waits and configuration

  task automatic wait_cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic reset_block(int length);
    @(tick);
    rst_n = 0;
    reset_low_cycle = cycle;
    reset_high_cycle = -1;
    wait_cycles(length);
    rst_n = 1;
    reset_high_cycle = cycle + 1;
    while (!online)
      @(tick);
    reset_low_cycle = -1;
  endtask

  // nothing in flight; with every_queue, also no notified cell left to request
  function automatic bit all_idle(bit every_queue);
    return writer.idle() && model.idle() && reader.idle() && scheduler.direct.size() == 0
           && (!every_queue || scheduler.idle());
  endfunction

  task automatic wait_idle(string what, bit every_queue = 0, int timeout = 30000);
    int waited;
    waited = 0;
    while (!all_idle(every_queue)) begin
      @(tick);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: no progress after %0d cycles (writer %0d jobs, notices due %0d, responses due %0d, requests open %0d, scheduler active %0d credits %0d, releases %0d)",
                       what, timeout, writer.backlog(), model.notices.size(), model.responses.size(), model.outstanding,
                       scheduler.active.size(), scheduler.credits, reader.pending_cell.size()));
        return;
      end
    end
  endtask

  // every queue served, every cell released
  task automatic drain(string what);
    scheduler.mode = SERVE_CELLS;
    scheduler.request_percent = 100;
    scheduler.queue_low = 0;
    scheduler.queue_high = 511;
    reader.ready_percent = 100;
    reader.stall_percent = 0;
    reader.release_percent = 100;
    writer.desc_percent = 100;
    writer.link_percent = 100;
    wait_idle(what, 1);
  endtask

  // configuration request and its response data
  task automatic config_read(int op, int address, bit [31:0] data, output bit [31:0] result);
    void'(writer.config_op(op, address, data));
    wait_idle($sformatf("configuration op %0d", op));
    result = model.response_log[model.response_log.size() - 1];
  endtask

  task automatic config_expect(int op, int address, bit [31:0] data, bit [31:0] expect_data, bit [31:0] expect_mask);
    void'(writer.config_op(op, address, data, 0, 0, expect_data, expect_mask));
  endtask

  task automatic set_limit(int q, int code);
    void'(writer.config_op(4, q, code));
  endtask

  task automatic set_group(int g, int members [$]);
    foreach (members[s])
      void'(writer.config_op(1, s, members[s]));
    void'(writer.config_op(2, g, members.size()));
  endtask

  // the writer gives back the cells it holds, as one-cell packets
  task automatic return_pool();
    qm_job j;
    writer.pool_target = 0;
    writer.take_all = 0;
    wait_cycles(3);
    while (writer.pool.size() != 0) begin
      j = writer.unicast(511, 1);
      j.cells.push_back(writer.pool.pop_front());
    end
    drain("pool return");
  endtask

  // free-list audit: the free count returns to what the model holds free,
  // which after a full drain is every cell but cell 0
  task automatic audit(string what, bit full = 1);
    bit [31:0] value;
    int tries;
    int want;
    if (full)
      return_pool();
    want = model.free_expected();
    if (full && want != 8191)
      fail($sformatf("%s: the model still holds %0d cells", what, 8191 - want));
    // refused chains are freed by the discard engine some time later
    for (tries = 0; tries < 25; tries++) begin
      config_read(7, 6, 0, value);
      if (value[12:0] == want)
        break;
      wait_cycles(120);
    end
    $display("%s: free_cells %0d, expected %0d", what, value[12:0], want);
    if (value[12:0] != want)
      fail($sformatf("%s: free_cells %0d, expected %0d", what, value[12:0], want));
  endtask

  // counters against the model, at a quiet point
  task automatic check_counters(string what);
    for (int i = 0; i < 6; i++)
      config_expect(7, i, 0, 32'(model.counter[i] > 65535 ? 65535 : model.counter[i]), 32'hFFFF);
    wait_idle(what);
  endtask

  function automatic void shuffle(ref int values [$]);
    int j;
    int t;
    for (int i = values.size() - 1; i > 0; i--) begin
      j = urange(0, i);
      t = values[i];
      values[i] = values[j];
      values[j] = t;
    end
  endfunction

  function automatic void pick_members(ref int members [$], input int count, input int pool [$]);
    int copy [$];
    copy = pool;
    shuffle(copy);
    members.delete();
    for (int i = 0; i < count && i < copy.size(); i++)
      members.push_back(copy[i]);
  endfunction

  task automatic wait_notices(int timeout = 2000);
    int waited;
    waited = 0;
    while ((model.notices.size() != 0 || !writer.idle()) && waited < timeout) begin
      @(tick);
      waited++;
    end
    if (waited >= timeout)
      fail("notices did not arrive");
  endtask

  // random background traffic
  int traffic_queue_low = 0;
  int traffic_queue_high = 31;
  int traffic_cells_min = 1;
  int traffic_cells_max = 1;
  int traffic_long_percent = 0;
  int traffic_multicast_percent = 0;
  int traffic_groups [$];
  int traffic_multicast_cells_max = 1;
  int traffic_config_percent = 0;
  int traffic_backlog = 4;
  int traffic_queued_cap = 2000;
  int traffic_queues [$];

  task automatic traffic(int cycles);
    int q;
    int n;
    repeat (cycles) begin
      @(tick);
      while (writer.backlog() < traffic_backlog && model.allocated < traffic_queued_cap) begin
        if (traffic_config_percent > 0 && chance(traffic_config_percent)) begin
          void'(writer.config_op(0, 0, 0));
        end else if (traffic_groups.size() != 0 && chance(traffic_multicast_percent)) begin
          void'(writer.multicast(traffic_groups[urange(0, traffic_groups.size() - 1)], urange(1, traffic_multicast_cells_max)));
        end else begin
          if (traffic_queues.size() != 0)
            q = traffic_queues[urange(0, traffic_queues.size() - 1)];
          else
            q = urange(traffic_queue_low, traffic_queue_high);
          n = chance(traffic_long_percent) ? urange(40, 255) : urange(traffic_cells_min, traffic_cells_max);
          void'(writer.unicast(q, n));
        end
      end
    end
  endtask

  // requests pushed now meet the edge after the next falling edge, as do
  // descriptors pushed now
  task automatic direct(int q, int count = 1);
    repeat (count)
      scheduler.direct.push_back(q);
  endtask

  task automatic wait_pool(int cells);
    int waited;
    waited = 0;
    while (writer.pool.size() < cells && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (waited >= 2000)
      fail("the writer got no free cells");
  endtask

  // ---------------------------------------------------------------------
  // runs

  // short check of the ports, for bring-up
  task automatic run_smoke();
    bit [31:0] value;
    config_expect(0, 0, 0, 32'h4951_4D01, 32'hFFFF_FFFF);
    config_read(7, 6, 0, value);
    $display("free_cells after init: %0d, model %0d", value[12:0], model.free_expected());
    writer.pool_target = 0;
    wait_cycles(10);
    audit("smoke idle", 0);
    writer.pool_target = 24;
    wait_cycles(100);
    audit("smoke pool", 0);
    void'(writer.unicast(4, 1));
    drain("smoke");
    audit("smoke single", 0);
    void'(writer.unicast(3, 2));
    drain("smoke");
    audit("smoke unicast", 0);
    void'(writer.unicast(3, 2));
    drain("smoke");
    audit("smoke unicast", 0);
    audit("smoke");
  endtask

  // sustained run: one-cell packets, 20% multicast with fanout 2 to 12,
  // 32 active queues, the scheduler serving an element's cells together
  task automatic run_workload();
    int queues [$];
    int members [$];
    bit [31:0] misses;
    real ops;
    for (int i = 0; i < 32; i++)
      queues.push_back(i * 15 + 1);
    for (int g = 1; g <= 16; g++) begin
      pick_members(members, 2 + (g * 7) % 11, queues);
      set_group(g, members);
      traffic_groups.push_back(g);
    end
    wait_idle("group set-up");
    void'(writer.config_op(8, 0, 0));
    wait_idle("counter clear");

    traffic_queues = queues;
    traffic_multicast_percent = 20;
    traffic_multicast_cells_max = 1;
    traffic_backlog = 6;
    traffic_queued_cap = 700;
    writer.pool_target = 32;
    scheduler.mode = SERVE_ELEMENTS;
    scheduler.request_percent = 100;
    reader.ready_percent = 100;
    reader.delay_min = 1;
    reader.delay_max = 24;

    traffic(600);
    counting = 1;
    traffic(3000);
    counting = 0;
    ops = real'(ops_descriptors + ops_copies + ops_requests) / real'(window_cycles);
    $display("window %0d cycles: descriptors %0d, copies %0d, requests %0d", window_cycles, ops_descriptors, ops_copies, ops_requests);
    $display("FIGURE ops_per_cycle %0.3f", ops);
    if (ops < 1.25)
      fail($sformatf("ops_per_cycle %0.3f below 1.25", ops));

    traffic_queues.delete();
    drain("workload drain");
    config_read(7, 7, 0, misses);
    $display("cache misses %0d", misses[15:0]);
    audit("workload");
  endtask

  // hold the writer's next descriptor until its link writes are in
  task automatic hold_descriptor(string what);
    int waited;
    writer.desc_percent = 0;
    waited = 0;
    while ((writer.jobs.size() != 0 || writer.linking != null || writer.ready_jobs.size() == 0) && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: the link writes did not finish", what));
    wait_cycles(2);
  endtask

  // The held descriptors go from cycle offset on, one a cycle, and the
  // requests from cycle 0, with the scheduler serving notices at once from
  // then on when serve is set. Each descriptor must be taken in exactly its
  // cycle.
  task automatic requests_beside_descriptor(string what, int offset, int queues [$], bit serve, int descriptors = 1);
    longint wanted;
    if (offset < 0) begin
      writer.desc_percent = 100;
      wanted = cycle + 1;
      wait_cycles(-offset);
      foreach (queues[i])
        direct(queues[i]);
      if (serve)
        scheduler.mode = SERVE_CELLS;
    end else begin
      foreach (queues[i])
        direct(queues[i]);
      if (serve)
        scheduler.mode = SERVE_CELLS;
      wanted = cycle + 1 + offset;
      wait_cycles(offset);
      writer.desc_percent = 100;
    end
    wait_cycles(2);
    if (desc_cycle != wanted + descriptors - 1)
      fail($sformatf("%s: descriptor taken in cycle %0d, intended %0d", what, desc_cycle, wanted + descriptors - 1));
  endtask

  // Case C10. Queue q holds m notified cells, the last a one-cell element.
  // They are requested in cycles 0 to m - 1, and the descriptor of the
  // queue's next packet (n cells, link writes done) is taken in cycle
  // offset. The new element is requested in the cycle of its notice.
  task automatic tail_beside_append(int q, int m, int n, int offset);
    int queues [$];
    int late_before;
    scheduler.mode = SERVE_NONE;
    wait_pool(m + n);
    if (m > 1)
      void'(writer.unicast(q, m - 1));
    void'(writer.unicast(q, 1));
    wait_notices();
    wait_cycles(6);
    void'(writer.unicast(q, n));
    hold_descriptor("case C10");
    scheduler.queue_low = q;
    scheduler.queue_high = q;
    scheduler.request_percent = 100;
    repeat (m)
      queues.push_back(q);
    late_before = model.watched_late;
    requests_beside_descriptor($sformatf("case C10, %0d cells ahead, offset %0d", m, offset), offset, queues, 1);
    wait_idle("case C10", 1);
    if (model.watched_late != late_before)
      $display("case C10 on queue %0d: %0d cells ahead, a %0d-cell packet taken in cycle %0d, %0d requests late",
               q, m, n, offset, model.watched_late - late_before);
    scheduler.mode = SERVE_NONE;
    scheduler.queue_low = 0;
    scheduler.queue_high = 511;
  endtask

  // Case C11. Queue p holds one notified cell and queue r eight. Queue p is
  // requested in cycle 0 and queue r in cycles 1 to 6, and a one-cell packet
  // for p is taken in cycle offset.
  task automatic request_behind_append(int p, int r, int offset);
    int late_before;
    scheduler.mode = SERVE_NONE;
    wait_pool(16);
    if (scheduler.count[p] < 1)
      void'(writer.unicast(p, 1));
    if (scheduler.count[r] < 8)
      void'(writer.unicast(r, 8 - scheduler.count[r]));
    wait_notices();
    wait_cycles(6);
    void'(writer.unicast(p, 1));
    hold_descriptor("case C11");
    late_before = model.watched_late;
    requests_beside_descriptor($sformatf("case C11, offset %0d", offset), offset, '{p, r, r, r, r, r, r}, 0);
    wait_notices();
    direct(p, scheduler.count[p]);
    wait_idle("case C11");
    if (model.watched_late != late_before)
      $display("case C11 on queues %0d and %0d: one-cell packet for %0d taken in cycle %0d, %0d requests late",
               p, r, p, offset, model.watched_late - late_before);
  endtask

  // Case C15. Queue q holds one notified cell a, its tail. Request P to q
  // comes in cycle 0 and request F to q in cycle behind, and queue r is
  // requested in every other cycle up to 7. The descriptor of q's next
  // element (cells, link writes done) is taken in cycle offset. With two, a
  // one-cell element goes ahead of it in cycle offset and it follows in the
  // next cycle. speculative tells whether F was made before the first of
  // their notices.
  task automatic speculative_behind_tail(int q, int r, int behind, int cells, bit two, int offset,
                                         output bit speculative);
    int queues [$];
    longint first;
    string what;
    scheduler.mode = SERVE_NONE;
    wait_pool(cells + 9);
    void'(writer.unicast(q, 1));
    if (scheduler.count[r] < 8)
      void'(writer.unicast(r, 8 - scheduler.count[r]));
    wait_notices();
    wait_cycles(6);
    if (two)
      void'(writer.unicast(q, 1));
    void'(writer.unicast(q, cells));
    hold_descriptor("case C15");
    for (int t = 0; t < 8; t++)
      queues.push_back(t == 0 || t == behind ? q : r);
    what = $sformatf("case C15, %0d-cell element, F %0d behind, offset %0d", cells, behind, offset);
    if (two)
      what = {what, ", one-cell element ahead"};

    // requests and descriptors
    order_requests.delete();
    order_watch = 1;
    notice_queue = q;
    notice_cycle = -1;
    first = cycle + 1 + (offset < 0 ? -offset : 0);
    requests_beside_descriptor(what, offset, queues, 0, two ? 2 : 1);
    wait_idle(what);
    speculative = notice_cycle >= first + behind;
    order_watch = 0;
    notice_queue = -1;

    // The rest of q is requested only once F is answered. Until then the
    // scheduler cannot tell whether a notified cell is still there.
    direct(q, scheduler.count[q]);
    wait_idle(what);
  endtask

  // Appended traffic. The writer feeds queue hot at full rate, and the
  // scheduler requests each of its cells in the cycle of the notice. With
  // others, requests to six other queues fill the cycles in between.
  task automatic appended_traffic(int hot, bit others, int cells_max, int group, int cycles);
    int requests_before;
    int waited;
    string what;
    scheduler.mode = SERVE_NONE;
    if (others) begin
      for (int q = 84; q < 90; q++)
        repeat ((100 - scheduler.count[q] + 3) / 4)
          void'(writer.unicast(q, 4));
      wait_notices(4000);
    end
    traffic_queues = '{hot};
    traffic_cells_min = 1;
    traffic_cells_max = cells_max;
    traffic_multicast_percent = group > 0 ? 20 : 0;
    traffic_groups.delete();
    if (group > 0)
      traffic_groups.push_back(group);
    traffic_multicast_cells_max = 2;
    traffic_backlog = 4;
    traffic_queued_cap = 3000;
    writer.pool_target = 32;
    writer.desc_percent = 100;
    writer.link_percent = 100;
    scheduler.first_queue = hot;
    scheduler.queue_low = others ? 84 : 600;
    scheduler.queue_high = others ? 89 : 600;
    scheduler.request_percent = 100;
    scheduler.mode = SERVE_CELLS;
    requests_before = model.watched_count;
    model.watched_max = 0;
    traffic(cycles);
    scheduler.mode = SERVE_NONE;
    scheduler.first_queue = -1;
    traffic_queues.delete();
    traffic_groups.delete();
    wait_idle("appended traffic");
    what = $sformatf("queue %0d, packets of 1 to %0d cells", hot, cells_max);
    if (group > 0)
      what = {what, " and copies"};
    if (others)
      what = {what, ", six other queues"};
    $display("appended traffic on %s: %0d requests, worst latency %0d cycles", what,
             model.watched_count - requests_before, model.watched_max);
    scheduler.mode = SERVE_CELLS;
    scheduler.queue_low = hot;
    scheduler.queue_high = hot;
    waited = 0;
    while (scheduler.count[hot] > 0 && waited < 4000) begin
      @(tick);
      waited++;
    end
    wait_idle("appended traffic drain");
    scheduler.mode = SERVE_NONE;
    scheduler.queue_low = 0;
    scheduler.queue_high = 511;
  endtask

  // a cell's own entry, checked by link_read, then written again by
  // link_write with code bit flip - 1 inverted
  task automatic rewrite_entry(bit [12:0] ptr, bit [31:0] value, int flip);
    config_expect(10, ptr, 0, value, 32'hFFFF_FFFF);
    void'(writer.config_op(9, ptr, value, flip));
    wait_idle("entry rewrite");
  endtask

  // Case C16 on data cells. Queue q holds a packet a0, a1, a2 and a one-cell
  // packet b. The entry of a1, or with last that of a2 (end of packet, next
  // b), gets a single-bit error. q is requested in cycles 0 to 3 and queue r
  // in cycles 4 to 6, so the request behind the cell takes its pointer from
  // the cell's read.
  task automatic corrected_entry_data(int q, int r, bit last, int flip);
    qm_job a;
    qm_job b;
    int late_before;
    wait_pool(8);
    if (scheduler.count[r] < 3)
      void'(writer.unicast(r, 4));
    a = writer.unicast(q, 3);
    for (int i = 0; i < 2; i++)
      a.lengths[i] = 6'(urange(0, 63));
    b = writer.unicast(q, 1);
    wait_notices();
    wait_idle("case C16, data cells");
    if (last)
      rewrite_entry(a.cells[2], data_entry(b.cells[0], 1, a.lengths[2]), flip);
    else
      rewrite_entry(a.cells[1], data_entry(a.cells[2], 0, a.lengths[1]), flip);
    wait_cycles(4);

    late_before = model.watched_late;
    direct(q, 4);
    direct(r, 3);
    wait_idle("case C16, data cells");
    if (model.watched_late != late_before)
      $display("case C16 on queue %0d, code bit %0d inverted in the %0s: %0d requests late", q, flip - 1,
               last ? "last cell of a packet" : "middle cell", model.watched_late - late_before);
  endtask

  // Case C16 on copy walks. Queues first and second, the members of group g,
  // each hold a copy of payload p0, p1, p2 and then a one-cell packet. The
  // entry of p1, or with last that of p2 (end of packet, next zero), gets a
  // single-bit error. first is requested in cycles 0 to 4, second in cycles
  // 5 to 9 and queue r in cycles 10 and 11.
  task automatic corrected_entry_copy(int g, int first, int second, int r, bit last, int flip);
    qm_job p;
    int late_before;
    wait_pool(9);
    if (scheduler.count[r] < 2)
      void'(writer.unicast(r, 4));
    p = writer.multicast(g, 3);
    for (int i = 0; i < 2; i++)
      p.lengths[i] = 6'(urange(0, 63));
    void'(writer.unicast(first, 1));
    void'(writer.unicast(second, 1));
    wait_notices();
    wait_idle("case C16, copy walks");
    if (last)
      rewrite_entry(p.cells[2], data_entry(0, 1, p.lengths[2]), flip);
    else
      rewrite_entry(p.cells[1], data_entry(p.cells[2], 0, p.lengths[1]), flip);
    wait_cycles(4);

    late_before = model.watched_late;
    direct(first, 5);
    direct(second, 5);
    direct(r, 2);
    wait_idle("case C16, copy walks");
    if (model.watched_late != late_before)
      $display("case C16 on queues %0d and %0d, code bit %0d inverted in the %0s: %0d requests late", first, second,
               flip - 1, last ? "last payload cell" : "middle payload cell", model.watched_late - late_before);
  endtask

  // Case C16 on copy cells. As on copy walks, with the writer holding every
  // cell it is offered, so that the copy cells are among the sixteen free
  // cells kept back. The copy cell of first is found by link_read of each
  // free cell (copy cell, payload head p0, next the packet behind the copy),
  // and its entry gets the single-bit error.
  task automatic corrected_entry_copy_cell(int g, int first, int second, int r, int flip);
    qm_job p;
    qm_job behind;
    int free_cells [$];
    int found;
    int base;
    bit [31:0] value;
    bit [31:0] copy_entry;
    int late_before;
    wait_pool(9);
    if (scheduler.count[r] < 2)
      void'(writer.unicast(r, 4));
    p = writer.multicast(g, 3);
    behind = writer.unicast(first, 1);
    void'(writer.unicast(second, 1));
    wait_notices();
    wait_idle("case C16, copy cells");

    // the copy cell among the free cells
    for (int c = 1; c < 8192; c++)
      if (model.state[c] == FREE)
        free_cells.push_back(c);
    base = model.response_log.size();
    foreach (free_cells[i])
      void'(writer.config_op(10, free_cells[i], 0));
    wait_idle("case C16, copy cell search");
    found = -1;
    foreach (free_cells[i]) begin
      value = model.response_log[base + i];
      if (value[31:19] == behind.cells[0] && value[18] && value[17:5] == p.cells[0]) begin
        if (found >= 0)
          fail($sformatf("case C16: cells %0d and %0d both hold the copy entry %h", found, free_cells[i], value));
        found = free_cells[i];
        copy_entry = value;
      end
    end
    if (found < 0)
      fail($sformatf("case C16: no copy cell of payload %0d among %0d free cells", p.cells[0], free_cells.size()));
    else
      rewrite_entry(13'(found), copy_entry, flip);
    wait_cycles(4);

    late_before = model.watched_late;
    direct(first, 5);
    direct(second, 5);
    direct(r, 2);
    wait_idle("case C16, copy cells");
    if (model.watched_late != late_before)
      $display("case C16 on queues %0d and %0d, code bit %0d inverted in the copy cell: %0d requests late", first,
               second, flip - 1, model.watched_late - late_before);
  endtask

  // Cases C17 and C18. Queue q holds one element whose cells all lie in one
  // link bank: a packet of data cells, or with copy a copy of a payload (q
  // the only member of group g). With lowest the packet takes the lowest
  // held cells of the bank from cell 8 on (8, 12, ... 116 in bank 0). q is
  // requested in every cycle, and such a stream holds the bank. Behind its
  // first requests the writer sends a packet to queue spare whose link
  // writes, spares of them, go to the same bank, then a link_write of the
  // target cell with its own entry and code bit flip - 1 inverted. All of
  // them wait in the bank. The link_write's response delays every later
  // descriptor of the stream by one cycle, so the requests made from the
  // link_write on are allowed t + 8, and once the response is taken the
  // stream leaves out one cycle. The bank does its oldest access in that
  // cycle and the link_write stays, in the retry register behind one link
  // write or in the write queue behind more. The read of the target is
  // then forwarded with the error, and the request in the next cycle, the
  // follower, takes its pointer from it. From the gap on every request is
  // due by t + 7. reached tells whether the trial got there, as far as the
  // ports show, and behind_max keeps the worst latency from the gap on.
  localparam int FORWARD_CELLS = 28;
  localparam int FORWARD_TARGET = 24;

  int forward_trials = 0;

  // the lowest held cell of a bank from cell from on, out of the writer's pool
  function automatic bit [12:0] take_lowest_held(int bank, int from);
    int best;
    best = -1;
    foreach (writer.pool[i])
      if (writer.pool[i][1:0] == 2'(bank) && writer.pool[i] >= 13'(from)
          && (best < 0 || writer.pool[i] < writer.pool[best]))
        best = i;
    if (best < 0) begin
      fail($sformatf("the writer holds no cell of bank %0d from cell %0d on", bank, from));
      return 13'd0;
    end
    take_lowest_held = writer.pool[best];
    writer.pool.delete(best);
  endfunction

  task automatic forwarded_entry(int q, int g, int spare, bit copy, int bank, int spares, int flip, bit lowest,
                                 string what, string group, int expect_source, output bit reached,
                                 inout int behind_max);
    qm_job element;
    qm_job spare_packet;
    longint requests [$];
    int total;
    int index;
    int sent;
    int gap;
    int answers;
    int answer;
    bit corrected;
    bit held;
    int waited;
    int late_before;
    int watched_before;

    reached = 0;
    late_before = model.watched_late;
    element = copy ? writer.multicast(g, FORWARD_CELLS) : writer.unicast(q, FORWARD_CELLS);
    for (int i = 0; i < FORWARD_CELLS; i++)
      element.cells.push_back(lowest ? take_lowest_held(bank, 8) : take_held(bank));
    for (int i = 0; i < FORWARD_CELLS - 1; i++)
      element.lengths[i] = 6'(urange(0, 63));
    wait_notices();
    wait_idle(what);
    wait_cycles(4);
    probe_trial = forward_trials++;
    probe_group = group;
    probe_target = element.cells[FORWARD_TARGET];
    probe_expect = expect_source;

    // stream, writes behind it, gap once the response is out
    total = copy ? FORWARD_CELLS + 1 : FORWARD_CELLS;
    index = copy ? FORWARD_TARGET + 1 : FORWARD_TARGET;
    sent = 0;
    gap = -1;
    answers = 0;
    answer = -1;
    corrected = 0;
    waited = 0;
    watched_before = model.watched_max;
    while (answers < total && waited < 400) begin
      if (sent == 4 && gap < 0) begin
        spare_packet = writer.unicast(spare, spares + 1);
        for (int i = 0; i < spares; i++)
          spare_packet.cells.push_back(take_held(bank));
        spare_packet.cells.push_back(take_held((bank + 1) % 4));
        void'(writer.config_op(9, element.cells[FORWARD_TARGET],
                               data_entry(element.cells[FORWARD_TARGET + 1], 0, element.lengths[FORWARD_TARGET]), flip));
        model.latency_extra = 1;
      end
      if (sent > 4 && sent <= index && gap < 0 && writer.idle() && model.responses.size() == 0) begin
        gap = sent;
        model.latency_extra = 0;
        watched_before = model.watched_max > watched_before ? model.watched_max : watched_before;
        model.watched_max = 0;
      end else if (sent < total) begin
        if (sent == index && gap < 0)
          fail($sformatf("%s: the link_write was not answered within %0d requests", what, index));
        direct(q);
        sent++;
      end
      @(tick);
      waited++;
      if (sch_deq_valid && sch_deq_queue == 9'(q))
        requests.push_back(cycle);
      if (egr_desc_valid && egr_desc_ready && egr_desc_data[63:62] == 2'd0 && egr_desc_data[61:53] == 9'(q)) begin
        if (!egr_desc_data[39] && egr_desc_data[52:40] == element.cells[FORWARD_TARGET]) begin
          answer = answers;
          corrected = egr_desc_data[14];
        end
        answers++;
      end
    end
    model.latency_extra = 0;
    if (answers < total)
      fail($sformatf("%s: %0d of %0d requests answered", what, answers, total));

    // Every request up to the one behind the target came in the cycle after
    // the one ahead of it, but for the gap.
    held = requests.size() == total;
    for (int i = 1; i <= index + 1 && held; i++)
      held = requests[i] - requests[i - 1] == (i == gap ? 2 : 1);
    if (!held)
      fail($sformatf("%s: the requests did not come in consecutive cycles", what));
    reached = held && gap >= 0 && answer == index && corrected;
    wait_idle(what);
    probe_target = -1;
    if (gap >= 0 && model.watched_max > behind_max)
      behind_max = model.watched_max;
    if (model.watched_late != late_before)
      $display("%s: %0d requests late, worst latency %0d cycles from the gap on (cells %0d to %0d, cell %0d rewritten)",
               what, model.watched_late - late_before, model.watched_max, element.cells[0],
               element.cells[FORWARD_CELLS - 1], element.cells[FORWARD_TARGET]);
    if (watched_before > model.watched_max)
      model.watched_max = watched_before;

    // A cell that a failed trial leaves in the queue would shift the trials
    // after it by one request, so it is taken out here.
    if (model.queue_cells[q].size() != 0) begin
      direct(q, model.queue_cells[q].size());
      wait_idle(what);
    end

    wait_notices();
    direct(spare, scheduler.count[spare]);
    wait_idle(what);
  endtask

  // Case C19. The configuration unit keeps the address and data fields of
  // its last request, and a forwarded read of that address takes the data
  // field as its entry while the test flag of a link_write with flips is
  // set. The flag must fall once that write has reached its macro. Queue q
  // holds a packet of data cells in one link bank, whose first cell gets a
  // link_write with code bit flip - 1 inverted, answered and drained before
  // the stream. q is then requested in every cycle. After four requests the
  // writer sends a four-cell packet to q in the same bank, then a link_read
  // of its cell at position, whose data field is the inverse of that cell's
  // entry. The link_read waits for the bank until the stream ends, and the
  // packet's link writes wait too, the first in the retry register and the
  // others in the write queue. The read of the cell is forwarded, and the
  // follower takes its pointer from it. Every request is due by t + 7.
  localparam int FLAG_PACKET_CELLS = 4;

  task automatic flag_after_drain(int q, int bank, int position, int flip, string what, string group,
                                  output bit reached);
    qm_job element;
    qm_job packet;
    bit [12:0] target;
    bit [31:0] value;
    longint requests [$];
    int total;
    int index;
    int sent;
    int answers;
    int answer;
    bit corrected;
    bit taken;
    bit held;
    int waited;
    int late_before;

    reached = 0;
    late_before = model.watched_late;
    element = writer.unicast(q, FORWARD_CELLS);
    for (int i = 0; i < FORWARD_CELLS; i++)
      element.cells.push_back(take_held(bank));
    for (int i = 0; i < FORWARD_CELLS - 1; i++)
      element.lengths[i] = 6'(urange(0, 63));
    wait_notices();
    wait_idle(what);

    // test write on the first cell, drained before the stream
    void'(writer.config_op(9, element.cells[0], data_entry(element.cells[1], 0, element.lengths[0]), flip));
    wait_idle(what);
    wait_cycles(8);

    total = FORWARD_CELLS + FLAG_PACKET_CELLS;
    index = FORWARD_CELLS + position;
    sent = 0;
    answers = 0;
    answer = -1;
    corrected = 1;
    taken = 0;
    waited = 0;
    target = 0;
    while (answers < total && waited < 400) begin
      if (sent == 4 && packet == null) begin
        packet = writer.unicast(q, FLAG_PACKET_CELLS);
        for (int i = 0; i < FLAG_PACKET_CELLS; i++)
          packet.cells.push_back(take_held(bank));
        for (int i = 0; i < FLAG_PACKET_CELLS - 1; i++)
          packet.lengths[i] = 6'(urange(0, 63));
        target = packet.cells[position];
        value = data_entry(packet.cells[position + 1], 0, packet.lengths[position]);
        void'(writer.config_op(10, target, ~value, 0, 0, value, 32'hFFFF_FFFF));
        probe_trial = forward_trials++;
        probe_group = group;
        probe_target = target;
        probe_expect = position == 0 ? 2 : 1;
      end
      if (sent < total) begin
        if (sent == index)
          taken = writer.idle();
        direct(q);
        sent++;
      end
      @(tick);
      waited++;
      if (sch_deq_valid && sch_deq_queue == 9'(q))
        requests.push_back(cycle);
      if (egr_desc_valid && egr_desc_ready && egr_desc_data[63:62] == 2'd0 && egr_desc_data[61:53] == 9'(q)) begin
        if (egr_desc_data[52:40] == target && packet != null) begin
          answer = answers;
          corrected = egr_desc_data[14];
        end
        answers++;
      end
    end
    if (answers < total)
      fail($sformatf("%s: %0d of %0d requests answered", what, answers, total));

    // one request in every cycle, the link_read taken before the cell's
    // request, and the cell read clean
    held = requests.size() == total;
    for (int i = 1; i < total && held; i++)
      held = requests[i] - requests[i - 1] == 1;
    if (!held)
      fail($sformatf("%s: the requests did not come in consecutive cycles", what));
    reached = held && taken && answer == index && !corrected;
    wait_idle(what);
    probe_target = -1;
    if (model.watched_late != late_before)
      $display("%s: %0d requests late, worst latency %0d cycles (cells %0d to %0d, cell %0d read ahead of the follower)",
               what, model.watched_late - late_before, model.watched_max, element.cells[0],
               packet.cells[FLAG_PACKET_CELLS - 1], target);

    if (model.queue_cells[q].size() != 0) begin
      direct(q, model.queue_cells[q].size());
      wait_idle(what);
    end
  endtask

  // Cached queues with the reader ready and no configuration response
  // waiting. Every request is bounded at t + 7: bursts to filled queues,
  // cases C10, C11 and C15, traffic in which the queue requested is appended
  // to, case C16 with corrected errors in the entries read ahead, and cases
  // C17 and C18 with such entries forwarded from a link bank (t + 8 for
  // requests made while the link_write's response is due).
  task automatic run_latency();
    int queues [$];
    int members [$];
    int q;
    int k;
    int worst [9];
    int worst_all;
    int late_before;
    int ahead [$];
    int used [$];
    int speculative;
    bit made_before;
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    int misses;
    int walk_worst [3];
    int walk_late [3];
    int trial;
    int forwarded [2];
    int behind_max [2];
    int forwarded_max;
    int flips [$];
    int spares;
    int reached_count;
    int trials;
    bit reached;
    string what;
    string group;
    for (int i = 0; i < 8; i++)
      queues.push_back(i * 64 + 5);
    pick_members(members, 3, queues);
    set_group(2, members);
    set_group(3, '{79, 84});
    wait_idle("group set-up");

    // every queue of the run is brought into the cache first
    used = '{77, 78, 79, 80, 81, 82, 84, 85, 86, 87, 88, 89, 95, 96};
    used = {queues, used};
    foreach (used[i])
      void'(writer.unicast(used[i], 1));
    wait_notices();
    drain("cache warm-up");
    config_read(7, 7, 0, misses_before);
    scheduler.mode = SERVE_NONE;
    reader.ready_percent = 100;
    reader.delay_min = 1;
    reader.delay_max = 8;
    for (int b = 1; b <= 8; b++)
      worst[b] = 0;
    model.latency_watch = 1;

    for (int round = 0; round < 3; round++) begin
      // fill: unicast of one to four cells, and copies with one to three payload cells
      for (int i = 0; i < 40; i++) begin
        if (chance(25))
          void'(writer.multicast(2, urange(1, 3)));
        else
          void'(writer.unicast(queues[urange(0, 7)], urange(1, 4)));
      end
      wait_notices(4000);
      wait_cycles(20);
      for (int burst = 0; burst < 40; burst++) begin
        q = queues[urange(0, 7)];
        k = urange(1, 8);
        if (scheduler.count[q] < k)
          k = scheduler.count[q];
        if (k == 0)
          continue;
        model.latency_max = 0;
        direct(q, k);
        wait_idle("latency burst");
        wait_cycles(4);
        if (model.latency_max > worst[k])
          worst[k] = model.latency_max;
      end
    end
    k = 0;
    for (int b = 1; b <= 8; b++) begin
      $display("burst of %0d: worst latency %0d cycles", b, worst[b]);
      if (worst[b] > k)
        k = worst[b];
    end
    if (k == 0)
      fail("no latency was measured");
    worst_all = k;
    drain("latency drain");

    // case C10 on queue 77
    late_before = model.watched_late;
    model.watched_max = 0;
    ahead = '{1, 2, 3, 5};
    foreach (ahead[i])
      for (int n = 1; n <= 3; n += 2)
        for (int offset = -3; offset <= 7; offset++)
          tail_beside_append(77, ahead[i], n, offset);
    $display("case C10: worst latency %0d cycles, %0d requests late", model.watched_max, model.watched_late - late_before);
    if (model.watched_max > worst_all)
      worst_all = model.watched_max;

    // case C11 on queues 95 and 96
    late_before = model.watched_late;
    model.watched_max = 0;
    for (int offset = -3; offset <= 6; offset++)
      request_behind_append(95, 96, offset);
    direct(96, scheduler.count[96]);
    wait_idle("case C11 drain");
    $display("case C11: worst latency %0d cycles, %0d requests late", model.watched_max, model.watched_late - late_before);
    if (model.watched_max > worst_all)
      worst_all = model.watched_max;

    // case C15 on queues 81 and 82, the append swept around P's stage 4
    late_before = model.watched_late;
    model.watched_max = 0;
    for (int two = 0; two <= 1; two++) begin
      speculative = 0;
      for (int behind = 1; behind <= 3; behind++)
        for (int cells = 1; cells <= 3; cells += 2)
          for (int offset = -4; offset <= 4; offset++) begin
            speculative_behind_tail(81, 82, behind, cells, two, offset, made_before);
            speculative += made_before;
          end
      $display("case C15, %0s: %0d of 54 trials with F made before the notice",
               two ? "two elements" : "one element", speculative);
    end
    direct(82, scheduler.count[82]);
    wait_idle("case C15 drain");
    $display("case C15: worst latency %0d cycles, %0d requests late", model.watched_max, model.watched_late - late_before);
    if (model.watched_max > worst_all)
      worst_all = model.watched_max;

    // appended traffic, the hot queue alone and with others behind it
    late_before = model.watched_late;
    appended_traffic(77, 0, 3, 0, 1000);
    if (model.watched_max > worst_all)
      worst_all = model.watched_max;
    appended_traffic(78, 1, 3, 0, 1000);
    if (model.watched_max > worst_all)
      worst_all = model.watched_max;
    appended_traffic(79, 1, 3, 3, 1000);
    if (model.watched_max > worst_all)
      worst_all = model.watched_max;
    appended_traffic(80, 1, 8, 0, 1000);
    if (model.watched_max > worst_all)
      worst_all = model.watched_max;
    model.latency_watch = 0;
    $display("appended traffic: %0d requests late", model.watched_late - late_before);
    config_read(7, 7, 0, misses_after);
    misses = misses_after[15:0] - misses_before[15:0];

    // Case C16 on queues 97 to 100. It comes after the cases above and
    // caches its own queues, so that their random draws stay as they were.
    set_group(4, '{99, 100});
    for (int i = 97; i <= 100; i++)
      void'(writer.unicast(i, 1));
    wait_notices();
    drain("case C16 warm-up");
    scheduler.mode = SERVE_NONE;
    writer.take_all = 1;
    wait_offers_stopped();
    config_read(7, 7, 0, misses_before);
    model.latency_watch = 1;
    for (int walk = 0; walk < 3; walk++) begin
      walk_worst[walk] = 0;
      walk_late[walk] = 0;
    end
    for (int flip = 1; flip <= 39; flip++)
      for (int walk = 0; walk < 3; walk++)
        for (int last = 0; last <= int'(walk < 2); last++) begin
          model.watched_max = 0;
          late_before = model.watched_late;
          if (walk == 0)
            corrected_entry_data(97, 98, last, flip);
          else if (walk == 1)
            corrected_entry_copy(4, 99, 100, 98, last, flip);
          else
            corrected_entry_copy_cell(4, 99, 100, 98, flip);
          if (model.watched_max > walk_worst[walk])
            walk_worst[walk] = model.watched_max;
          walk_late[walk] += model.watched_late - late_before;
        end
    direct(98, scheduler.count[98]);
    wait_idle("case C16 drain");
    model.latency_watch = 0;
    writer.take_all = 0;
    $display("case C16, data cells: worst latency %0d cycles, %0d requests late", walk_worst[0], walk_late[0]);
    $display("case C16, copy walks: worst latency %0d cycles, %0d requests late", walk_worst[1], walk_late[1]);
    $display("case C16, copy cells: worst latency %0d cycles, %0d requests late", walk_worst[2], walk_late[2]);
    k = 0;
    for (int walk = 0; walk < 3; walk++)
      if (walk_worst[walk] > k)
        k = walk_worst[walk];
    $display("case C16: worst latency %0d cycles, %0d requests late", k, walk_late[0] + walk_late[1] + walk_late[2]);
    if (k > worst_all)
      worst_all = k;
    check_counters("case C16 counters");
    config_read(7, 7, 0, misses_after);
    misses += misses_after[15:0] - misses_before[15:0];

    // Cases C17 and C18 on queues 101 to 105, after C16 for the same
    // reason. The reader releases late, so that no free-list write enters a
    // bank while a stream holds it.
    set_group(5, '{102});
    for (int i = 101; i <= 105; i++)
      void'(writer.unicast(i, 1));
    wait_notices();
    drain("cases C17 and C18 warm-up");
    scheduler.mode = SERVE_NONE;
    reader.delay_min = 64;
    reader.delay_max = 64;
    config_read(7, 7, 0, misses_before);
    model.latency_watch = 1;
    trial = 0;
    for (int copy = 0; copy <= 1; copy++) begin
      model.watched_max = 0;
      model.extra_max = 0;
      late_before = model.watched_late;
      forwarded[copy] = 0;
      behind_max[copy] = 0;
      group = copy ? "C17, copy walks" : "C17, data cells";
      for (int flip = 18; flip <= 32; flip++) begin
        what = $sformatf("case C17 on queue %0d, bank %0d, code bit %0d inverted", 101 + copy, trial % 4, flip - 1);
        forwarded_entry(101 + copy, 5, 103, copy, trial % 4, 1 + (trial / 4) % 2, flip, 0, what, group, 0, reached,
                        behind_max[copy]);
        forwarded[copy] += reached;
        trial++;
      end
      $display("case %0s: %0d of 15 follower reads forwarded with an error, worst latency %0d cycles (%0d behind the response, %0d from the gap on), %0d requests late",
               group, forwarded[copy], model.watched_max, model.extra_max, behind_max[copy],
               model.watched_late - late_before);
      if (forwarded[copy] == 0)
        fail($sformatf("case %0s: no follower read was forwarded with an error", group));
      if (model.watched_max > worst_all)
        worst_all = model.watched_max;
    end
    forwarded_max = behind_max[0] > behind_max[1] ? behind_max[0] : behind_max[1];

    // Case C18 on queues 104 and 105. Before each trial the writer takes
    // every cell it is offered, so that the packet gets cells 8 to 116 of
    // its bank whenever they are free.
    flips = '{20, 19, 27};
    writer.take_all = 1;
    for (int retry = 0; retry <= 1; retry++) begin
      model.watched_max = 0;
      model.extra_max = 0;
      late_before = model.watched_late;
      behind_max[0] = 0;
      reached_count = 0;
      trials = 0;
      spares = retry ? 1 : 3;
      group = retry ? "C18, retry register" : "C18, write queue";
      foreach (flips[i])
        for (int bank = 0; bank < 4; bank++) begin
          wait_offers_stopped();
          what = $sformatf("case %0s, bank %0d, code bit %0d inverted", group, bank, flips[i] - 1);
          forwarded_entry(104, 0, 105, 0, bank, spares, flips[i], 1, what, group, retry ? 2 : 1, reached,
                          behind_max[0]);
          if (!reached)
            fail($sformatf("%s: the follower's read ahead was not forwarded with the error", what));
          reached_count += reached;
          trials++;
        end
      $display("case %0s: %0d of %0d follower reads forwarded with an error, worst latency %0d cycles (%0d behind the response, %0d from the gap on), %0d requests late",
               group, reached_count, trials, model.watched_max, model.extra_max, behind_max[0],
               model.watched_late - late_before);
      if (model.watched_max > worst_all)
        worst_all = model.watched_max;
      if (behind_max[0] > forwarded_max)
        forwarded_max = behind_max[0];
    end
    writer.take_all = 0;
    model.latency_watch = 0;
    reader.delay_min = 1;
    reader.delay_max = 8;
    check_counters("cases C17 and C18 counters");
    config_read(7, 7, 0, misses_after);
    misses += misses_after[15:0] - misses_before[15:0];

    // Case C19 on queue 106, each link bank with the cell read ahead of the
    // follower in the retry register and in the write queue
    void'(writer.unicast(106, 1));
    wait_notices();
    drain("case C19 warm-up");
    scheduler.mode = SERVE_NONE;
    reader.delay_min = 64;
    reader.delay_max = 64;
    writer.take_all = 1;
    config_read(7, 7, 0, misses_before);
    model.latency_watch = 1;
    trial = 0;
    for (int position = 0; position <= 1; position++) begin
      model.watched_max = 0;
      late_before = model.watched_late;
      reached_count = 0;
      group = position == 0 ? "C19, retry register" : "C19, write queue";
      for (int bank = 0; bank < 4; bank++) begin
        wait_offers_stopped();
        what = $sformatf("case %0s, bank %0d", group, bank);
        flag_after_drain(106, bank, position, 33 + trial % 7, what, group, reached);
        if (!reached)
          fail($sformatf("%s: the follower's read ahead was not a clean forwarded read behind the link_read", what));
        reached_count += reached;
        trial++;
      end
      $display("case %0s: %0d of 4 follower reads forwarded behind the link_read, worst latency %0d cycles, %0d requests late",
               group, reached_count, model.watched_max, model.watched_late - late_before);
      if (model.watched_max > worst_all)
        worst_all = model.watched_max;
    end
    writer.take_all = 0;
    model.latency_watch = 0;
    reader.delay_min = 1;
    reader.delay_max = 8;
    check_counters("case C19 counters");
    config_read(7, 7, 0, misses_after);
    misses += misses_after[15:0] - misses_before[15:0];

    $display("cache misses while latency was measured: %0d", misses);
    if (misses != 0)
      fail($sformatf("%0d cache misses while latency was measured", misses));
    $display("requests bounded: %0d (and %0d behind a configuration response), late: %0d",
             model.watched_count, model.extra_count, model.watched_late);
    $display("FIGURE deq_latency_cycles %0d", worst_all);
    $display("FIGURE forwarded_flip_latency_cycles %0d", forwarded_max);
    if (worst_all > 7)
      fail($sformatf("dequeue latency %0d cycles, above 7", worst_all));
    drain("latency drain");
    audit("latency");
  endtask

  // case 1: queue holds a then b; requests in cycles 0 and 1, append of c in
  // cycle offset (3 unless told)
  task automatic case_tail_append(int q, int offset = 3, int cells = 1);
    scheduler.mode = SERVE_NONE;
    wait_pool(2 + cells);
    void'(writer.unicast(q, 1));
    void'(writer.unicast(q, 1));
    wait_notices();
    wait_cycles(10);
    direct(q, 2);
    wait_cycles(offset);
    void'(writer.unicast(q, cells));
    wait_notices();
    direct(q, cells);
    wait_idle("tail and append");
  endtask

  task automatic bank_watch_start();
    link_wait = 0;
    offer_gap = 0;
    stretch_link_worst = 0;
    stretch_gap_worst = 0;
    stretch_cycles = 0;
    stretch_requests = 0;
    stretch_links = 0;
    bank_watch = 1;
  endtask

  task automatic bank_watch_stop(string what);
    bank_watch = 0;
    $display("%s: requests in %0d of %0d cycles, %0d link writes, worst link write wait %0d cycles, worst offer gap %0d cycles",
             what, stretch_requests, stretch_cycles, stretch_links, stretch_link_worst, stretch_gap_worst);
    if (stretch_link_worst > link_wait_worst)
      link_wait_worst = stretch_link_worst;
    if (stretch_gap_worst > offer_gap_worst)
      offer_gap_worst = stretch_gap_worst;
  endtask

  // The scheduler requests the given queues in turn in every cycle while
  // the writer sends packets to queues 381 and 382.
  task automatic bank_stretch(string what, int queues [$], int cycles);
    bank_watch_start();
    scheduler.repeat_queues = queues;
    traffic(cycles);
    scheduler.repeat_queues.delete();
    bank_watch_stop(what);
    drain(what);
    scheduler.mode = SERVE_NONE;
  endtask

  // Link writes and free-cell offers while one queue is requested in every
  // cycle: empty, two empty ones in turn, and one of 3,000 cells drained at
  // one request a cycle. Each link write must be taken, and a cell offered
  // while more than the sixteen kept back are free, within BANK_WAIT cycles.
  task automatic bank_access();
    traffic_queues = '{381, 382};
    traffic_cells_min = 1;
    traffic_cells_max = 20;
    traffic_long_percent = 0;
    traffic_multicast_percent = 0;
    traffic_backlog = 4;
    traffic_queued_cap = 7000;
    writer.pool_target = 48;
    reader.ready_percent = 100;
    reader.release_percent = 100;
    reader.delay_min = 1;
    reader.delay_max = 20;
    scheduler.mode = SERVE_NONE;
    link_wait_worst = 0;
    offer_gap_worst = 0;

    bank_stretch("queue 380 empty, requested in every cycle", '{380}, 1500);
    bank_stretch("queues 380 and 383 empty, requested in turn", '{380, 383}, 1500);

    repeat (150)
      void'(writer.unicast(380, 20));
    wait_notices(8000);
    bank_watch_start();
    direct(380, scheduler.count[380]);
    while (scheduler.direct.size() != 0)
      traffic(1);
    scheduler.direct.delete();
    bank_watch_stop("queue 380 with 3000 cells, requested in every cycle");
    traffic_queues.delete();
    drain("deep queue");
    scheduler.mode = SERVE_NONE;

    $display("worst link write wait %0d cycles", link_wait_worst);
    $display("worst offer gap %0d cycles", offer_gap_worst);
    if (link_wait_worst > BANK_WAIT)
      fail($sformatf("a link write waited %0d cycles, above %0d", link_wait_worst, BANK_WAIT));
    if (offer_gap_worst > BANK_WAIT)
      fail($sformatf("no cell offered for %0d cycles, above %0d", offer_gap_worst, BANK_WAIT));
  endtask

  // multi-cell packets, order within and across queues, empty-queue requests
  task automatic run_unicast();
    for (int i = 0; i < 4; i++)
      case_tail_append(9 + i);
    traffic_queue_low = 0;
    traffic_queue_high = 23;
    traffic_cells_min = 1;
    traffic_cells_max = 16;
    traffic_long_percent = 2;
    traffic_backlog = 4;
    traffic_queued_cap = 1500;
    writer.pool_target = 48;
    scheduler.mode = SERVE_CELLS;
    scheduler.request_percent = 70;
    reader.ready_percent = 85;
    reader.delay_min = 1;
    reader.delay_max = 40;
    for (int part = 0; part < 10; part++) begin
      traffic(300);
      // requests to queues that never held anything
      direct(480 + part, 1 + part % 3);
    end
    drain("unicast drain");
    bank_access();
    check_counters("unicast counters");
    audit("unicast");
  endtask

  // slow and fast copies, fanout 1 to 12, a group without members
  task automatic run_multicast();
    int queues [$];
    int members [$];
    for (int i = 0; i < 48; i++)
      queues.push_back(i);
    for (int g = 1; g <= 12; g++) begin
      pick_members(members, g, queues);
      set_group(g, members);
      traffic_groups.push_back(g);
    end
    members.delete();
    set_group(13, members);
    traffic_groups.push_back(13);
    pick_members(members, 12, queues);
    set_group(200, members);
    traffic_groups.push_back(200);
    wait_idle("group set-up");

    traffic_queue_low = 0;
    traffic_queue_high = 47;
    traffic_cells_min = 1;
    traffic_cells_max = 4;
    traffic_multicast_percent = 60;
    traffic_multicast_cells_max = 6;
    traffic_backlog = 3;
    traffic_queued_cap = 1500;
    writer.pool_target = 32;
    scheduler.mode = SERVE_CELLS;
    scheduler.request_percent = 80;
    reader.ready_percent = 80;
    reader.delay_min = 0;
    reader.delay_max = 80;

    // slow copies: half of the queues wait
    scheduler.queue_low = 0;
    scheduler.queue_high = 23;
    traffic(900);
    scheduler.queue_high = 511;
    traffic(1200);
    scheduler.mode = SERVE_ELEMENTS;
    traffic(600);
    drain("multicast drain");
    check_counters("multicast counters");
    audit("multicast");
  endtask

  // limits and refusals; every member of a fanout-12 group at its limit and
  // one unicast queue over its limit for a long stretch
  task automatic run_limits();
    int members [$];
    int stretch;
    int normal_before;
    if (!$value$plusargs("stretch=%d", stretch))
      stretch = 4000;
    scheduler.mode = SERVE_NONE;
    writer.pool_target = 64;

    // code 0 refuses every element
    set_limit(122, 0);
    void'(writer.unicast(122, 1));
    // code 1 is 128 cells: sixteen packets of eight fit, the seventeenth does not
    set_limit(100, 1);
    for (int i = 0; i < 16; i++)
      void'(writer.unicast(100, 8));
    void'(writer.unicast(100, 1));
    wait_idle("limit fill");
    config_expect(5, 100, 0, {10'd0, 1'b0, 1'b0, 6'd1, 14'd128}, 32'h003F_FFFF);
    wait_idle("queue read");
    // now over its limit
    set_limit(100, 0);
    for (int i = 0; i < 12; i++) begin
      members.push_back(110 + i);
      set_limit(110 + i, 0);
    end
    set_group(7, members);
    set_group(8, '{0, 1, 2});
    // some copies refused, some admitted: the discard engine makes up the counts
    set_group(9, '{110, 3, 111, 4, 112, 113, 5});
    wait_idle("limit set-up");
    check_counters("limit counters");

    traffic_queues = '{0, 1, 2, 3, 4, 5, 6, 7, 100, 100, 100, 100};
    traffic_groups = '{7, 7, 8, 9, 9};
    traffic_multicast_percent = 35;
    traffic_multicast_cells_max = 4;
    traffic_cells_min = 1;
    traffic_cells_max = 8;
    traffic_backlog = 6;
    traffic_queued_cap = 3000;
    scheduler.mode = SERVE_CELLS;
    scheduler.queue_low = 0;
    scheduler.queue_high = 7;
    reader.delay_max = 30;
    normal_before = model.egress_cells;
    traffic(stretch);
    $display("refused packets %0d, refused copies %0d, cells delivered in the stretch %0d",
             model.counter[2], model.counter[3], model.egress_cells - normal_before);
    if (model.egress_cells - normal_before < stretch / 8)
      fail("little traffic passed while refusals ran");
    traffic_queues.delete();
    traffic_groups.delete();
    drain("limit stretch");
    check_counters("refusal counters");
    audit("after refusals", 0);
    refusals_to_empty_queues();
    set_limit(100, 63);
    wait_idle("limit restore");
    drain("limit drain");
    config_expect(5, 100, 0, {10'd0, 1'b0, 1'b1, 6'd63, 14'd0}, 32'h003F_FFFF);
    wait_idle("queue read");
    audit("limits");
    discard_storm();
    discard_hold();
  endtask

  // Eight refused chains of 73 cells, 584 cells in all, are sent back to
  // back while the eight walkers are idle, so each chain is taken at once.
  // The walk hands on at most one cell a cycle, so more than 512 refused
  // cells wait for tens of cycles after the last chain is taken. The
  // unicasts queued behind them must see ing_desc_ready low for at least 16
  // cycles in a row. Seven chains alone would hold only 511 cells.
  task automatic discard_hold();
    int waited;
    int low;
    int longest;
    scheduler.mode = SERVE_NONE;
    set_limit(134, 0);
    wait_idle("hold set-up");
    writer.pool_target = 8 * 73 + 16;
    wait_pool(8 * 73 + 16);
    writer.pool_target = 0;
    writer.desc_percent = 0;
    for (int k = 0; k < 8; k++)
      void'(writer.unicast(134, 73));
    for (int k = 0; k < 16; k++)
      void'(writer.unicast(20 + k % 4, 1));
    waited = 0;
    while ((writer.jobs.size() != 0 || writer.linking != null) && waited < 5000) begin
      @(tick);
      waited++;
    end
    if (waited >= 5000)
      fail("discard hold: link writes did not finish");

    writer.desc_percent = 100;
    low = 0;
    longest = 0;
    waited = 0;
    while (writer.ready_jobs.size() != 0 && waited < 3000) begin
      @(tick);
      waited++;
      if (writer.ready_jobs.size() <= 16 && ing_desc_valid && !ing_desc_ready)
        low++;
      else
        low = 0;
      if (low > longest)
        longest = low;
    end
    $display("discard hold: ing_desc_ready low for %0d cycles in a row", longest);
    if (longest < 16)
      fail($sformatf("discard hold: ing_desc_ready low for only %0d cycles in a row with 584 refused cells waiting", longest));
    drain("discard hold");
    audit("discard hold");
  endtask

  // A job built from the given cells, taken from the front of the list
  function automatic qm_job job_from(int kind, int target, int cells, ref bit [12:0] list [$]);
    qm_job j;
    j = writer.packet(kind, target, cells);
    repeat (cells)
      j.cells.push_back(list.pop_front());
    return j;
  endfunction

  // Many frees at once: refused chains over all four banks, refused copies,
  // releases and count completions, with many of the cells in bank 2. The
  // descriptors are held back until every link write is in, so that several
  // discard walks run together while dequeues keep the banks busy. Every
  // cell must then come back exactly once and be offered again.
  task automatic discard_storm();
    bit [12:0] mixed [$];
    bit [12:0] bank2 [$];
    bit [12:0] held;
    int waited;
    scheduler.mode = SERVE_NONE;
    for (int q = 130; q < 134; q++)
      set_limit(q, 0);
    set_group(13, '{130, 20, 131, 21, 132, 22});
    for (int q = 20; q < 28; q++)
      repeat (4)
        void'(writer.unicast(q, 8));
    wait_idle("storm preload");

    writer.pool_target = 960;
    wait_pool(960);
    writer.pool_target = 0;
    while (writer.pool.size() != 0) begin
      held = writer.pool.pop_front();
      if (held[1:0] == 2 && bank2.size() < 200)
        bank2.push_back(held);
      else
        mixed.push_back(held);
    end

    if (bank2.size() < 184 || mixed.size() < 432) begin
      fail($sformatf("discard storm: %0d cells of bank 2 and %0d others held", bank2.size(), mixed.size()));
      return;
    end
    writer.desc_percent = 0;
    for (int k = 0; k < 4; k++) begin
      void'(job_from(JOB_UNICAST, 130 + k, 60, mixed));
      void'(job_from(JOB_UNICAST, 130 + (k + 1) % 4, 30, bank2));
      void'(job_from(JOB_MULTICAST, 13, 6, bank2));
      for (int i = 0; i < 6; i++)
        void'(job_from(JOB_UNICAST, 20 + (k + i) % 8, 1, bank2));
      void'(job_from(JOB_UNICAST, 131 + k % 3, 40, mixed));
      void'(job_from(JOB_MULTICAST, 13, 8, mixed));
      void'(job_from(JOB_UNICAST, 20 + k, 4, bank2));
    end
    waited = 0;
    while ((writer.jobs.size() != 0 || writer.linking != null) && waited < 5000) begin
      @(tick);
      waited++;
    end
    if (waited >= 5000)
      fail("discard storm: link writes did not finish");

    scheduler.mode = SERVE_CELLS;
    scheduler.queue_low = 20;
    scheduler.queue_high = 27;
    reader.ready_percent = 100;
    reader.release_percent = 100;
    reader.delay_max = 4;
    wait_cycles(20);
    writer.desc_percent = 100;
    while (mixed.size() != 0)
      writer.pool.push_back(mixed.pop_front());
    while (bank2.size() != 0)
      writer.pool.push_back(bank2.pop_front());
    drain("discard storm");
    check_counters("discard storm counters");
    audit("discard storm");

    // every cell is offered again, none of them twice
    writer.take_all = 1;
    waited = 0;
    while (model.free_expected() > 16 && waited < 12000) begin
      @(tick);
      waited++;
    end
    if (model.free_expected() != 16)
      fail($sformatf("discard storm: offers stopped with %0d free cells", model.free_expected()));
    writer.take_all = 0;
    audit("discard storm reuse");
  endtask

  // Refused packets and copies to empty queues, some of them just drained:
  // the queues must stay empty, read empty and take elements again.
  task automatic refusals_to_empty_queues();
    scheduler.mode = SERVE_NONE;
    set_limit(123, 1);
    set_limit(125, 63);
    set_group(11, '{122, 125});
    set_group(12, '{125, 126, 122});
    wait_idle("refusal set-up");
    for (int trial = 0; trial < 6; trial++) begin
      // queue 125 drained, its limit dropped to 0 and a packet refused right
      // after its tail leaves
      void'(writer.unicast(125, urange(1, 3)));
      wait_notices();
      set_limit(125, 0);
      wait_idle("limit drop");
      direct(125, scheduler.count[125]);
      wait_cycles(trial);
      if (trial % 2 == 0)
        void'(writer.unicast(125, urange(1, 4)));
      else
        void'(writer.multicast(trial == 3 ? 12 : 11, urange(1, 3)));
      void'(writer.unicast(122, urange(1, 4)));
      void'(writer.unicast(123, 129 + trial * 20));
      wait_idle("refusals");
      direct(125, 1);
      direct(122, 1);
      direct(123, 1);
      wait_idle("requests after refusals");
      config_expect(5, 122, 0, 32'h0010_0000, 32'h0030_3FFF);
      config_expect(5, 123, 0, 32'h0010_0000, 32'h0030_3FFF);
      config_expect(5, 125, 0, 32'h0010_0000, 32'h0030_3FFF);
      wait_idle("queue reads");
      set_limit(125, 63);
      set_limit(122, 1);
      void'(writer.unicast(125, 2));
      void'(writer.unicast(122, 1));
      wait_notices();
      direct(125, 2);
      direct(122, 1);
      if (scheduler.count[126] != 0)
        direct(126, scheduler.count[126]);
      wait_idle("after refusals");
      set_limit(122, 0);
      wait_idle("limit restore");
    end
    drain("refusal drain");
    audit("refusals to empty queues", 0);
  endtask

  // touch enough other queues to push q out of the cache
  task automatic evict_all_but(int base);
    scheduler.mode = SERVE_CELLS;
    scheduler.queue_low = base;
    scheduler.queue_high = base + 99;
    for (int i = 0; i < 100; i++)
      void'(writer.unicast(base + i, 1));
    wait_idle("eviction sweep");
    while (scheduler.pick() >= 0)
      @(tick);
    wait_idle("eviction sweep");
    scheduler.mode = SERVE_NONE;
    scheduler.queue_low = 0;
    scheduler.queue_high = 511;
  endtask

  // case 7: a dequeue miss refills queue 25 (limit code 5) while queue 24
  // takes one-cell appends back to back, so the refill lands while the modify
  // stage holds an element of queue 24. Queue 24 must keep its own limit code
  // and occupancy. Sweep the request over the stream, because a limit read
  // from a wrongly written entry passes to every second element of a
  // back-to-back stream, so a single trial can end right.
  task automatic refill_beside_appends();
    int stream;
    stream = 16;
    scheduler.mode = SERVE_NONE;
    set_limit(25, 5);
    wait_idle("case 7 limit");
    writer.pool_target = stream + 8;
    for (int offset = 0; offset <= 12; offset++) begin
      wait_pool(stream + 1);
      void'(writer.unicast(24, 1));
      wait_notices();
      for (int i = 0; i < stream; i++)
        void'(writer.unicast(24, 1));
      wait_cycles(offset);
      direct(25, 1);
      wait_notices();
      wait_idle("case 7 stream");
      config_expect(5, 24, 0, {10'd0, 1'b0, 1'b0, 6'd63, 14'(stream + 1)}, 32'h003F_FFFF);
      config_expect(5, 25, 0, {10'd0, 1'b0, 1'b1, 6'd5, 14'd0}, 32'h003F_FFFF);
      wait_idle("case 7 queue read");
      drain("case 7 drain");
      scheduler.mode = SERVE_NONE;
    end
  endtask

  // more active queues than cache entries
  task automatic run_evict();
    bit [31:0] misses;
    // queues evicted with cells queued, then drained and appended to (R5)
    traffic_queue_low = 256;
    traffic_queue_high = 415;
    traffic_cells_min = 1;
    traffic_cells_max = 3;
    traffic_backlog = 4;
    traffic_queued_cap = 2500;
    writer.pool_target = 32;
    scheduler.mode = SERVE_CELLS;
    scheduler.request_percent = 40;
    reader.delay_max = 20;
    traffic(1500);
    drain("evict drain");
    scheduler.request_percent = 100;
    traffic(400);
    drain("evict refill drain");

    // R1 with an eviction between: enqueue, dequeue, release, evict, enqueue
    scheduler.mode = SERVE_NONE;
    for (int i = 0; i < 2; i++) begin
      void'(writer.unicast(7, 1));
      wait_notices();
      direct(7, 1);
      wait_idle("R1 dequeue");
      evict_all_but(128);
      void'(writer.unicast(7, 1));
      wait_notices();
      direct(7, 1);
      wait_idle("R1 after eviction");
    end

    // case 4: append miss on queue 2 and dequeue miss on queue 3 (one table
    // word) at the same time, and both on queue 2, offsets swept
    for (int offset = -1; offset <= 1; offset++) begin
      for (int same = 0; same < 2; same++) begin
        void'(writer.unicast(2, 2));
        void'(writer.unicast(3, 2));
        wait_notices();
        evict_all_but(128);
        wait_pool(2);
        if (offset < 0) begin
          void'(writer.unicast(2, 1));
          wait_cycles(-offset);
          direct(same ? 2 : 3, 1);
        end else begin
          direct(same ? 2 : 3, 1);
          wait_cycles(offset);
          void'(writer.unicast(2, 1));
        end
        wait_notices();
        drain("case 4 drain");
        scheduler.mode = SERVE_NONE;
      end
    end

    // case 5: a queue holding one cell b is evicted and refilled, then c is
    // appended and requests follow right after
    for (int offset = 0; offset <= 2; offset++) begin
      for (int refill = 0; refill < 2; refill++) begin
        void'(writer.unicast(9, 1));
        wait_notices();
        evict_all_but(128);
        if (refill != 0) begin
          void'(writer.config_op(5, 9, 0));
          wait_idle("case 5 refill");
        end
        wait_pool(1);
        void'(writer.unicast(9, 1));
        wait_cycles(offset);
        direct(9, 1);
        wait_notices();
        direct(9, 1);
        wait_idle("case 5");
      end
    end
    refill_beside_appends();
    drain("evict final drain");
    config_read(7, 7, 0, misses);
    $display("cache misses %0d", misses[15:0]);
    if (misses[15:0] < 160)
      fail($sformatf("only %0d cache misses, so queues were not evicted", misses[15:0]));
    audit("evict");
  endtask

  // R2 and R3: an append swept around the dequeue of a queue's tail
  task automatic handover_sweep(bit copy, int q, int group);
    int offset;
    for (offset = -2; offset <= 6; offset++) begin
      scheduler.mode = SERVE_NONE;
      wait_pool(4);
      if (copy)
        void'(writer.multicast(group, 3));
      else
        void'(writer.unicast(q, 1));
      wait_notices();
      wait_cycles(8);
      wait_pool(1);
      if (offset < 0) begin
        void'(writer.unicast(q, 1));
        wait_cycles(-offset);
        direct(q, copy ? 4 : 1);
      end else begin
        direct(q, copy ? 4 : 1);
        wait_cycles(offset);
        void'(writer.unicast(q, 1));
      end
      wait_notices();
      direct(q, 1);
      wait_idle($sformatf("hand-over copy %0d offset %0d", copy, offset));
      wait_cycles(4);
    end
  endtask

  task automatic run_handover();
    int pattern [$];
    int x;
    int y;
    writer.pool_target = 8;
    scheduler.mode = SERVE_NONE;

    // R1: enqueue, dequeue, release, enqueue to one queue
    reader.delay_min = 0;
    reader.delay_max = 2;
    for (int i = 0; i < 6; i++) begin
      void'(writer.unicast(30, 1));
      wait_notices();
      direct(30, 1);
      wait_idle("R1");
      void'(writer.unicast(31 + i % 2, urange(1, 3)));
      wait_notices();
    end
    drain("R1 drain");

    // case 1, with the append of c in cycles 2 to 6 and c of one or two cells
    for (int offset = 2; offset <= 6; offset++)
      for (int cells = 1; cells <= 2; cells++)
        case_tail_append(40, offset, cells);

    // tails whose cells held a stale middle-cell entry
    for (int i = 0; i < 8; i++)
      stale_tail(43, 1 + i % 3, i >= 4, i % 2);
    scheduler.mode = SERVE_NONE;

    // R2 for a data cell, then R2 and R3 for a copy cell with three payload
    // cells, the copy cell released as soon as it is taken
    handover_sweep(0, 41, 0);
    set_group(3, '{42});
    wait_idle("group");
    reader.delay_min = 0;
    reader.delay_max = 0;
    handover_sweep(1, 42, 3);
    reader.delay_max = 10;

    // R4: q,q / q,x,q / q,x,y,q at full rate, with requests running
    writer.pool_target = 64;
    writer.desc_percent = 100;
    scheduler.mode = SERVE_CELLS;
    scheduler.request_percent = 100;
    for (int rounds = 0; rounds < 2; rounds++) begin
      for (int kind = 0; kind < 3; kind++) begin
        x = 50 + kind;
        y = 60 + kind;
        for (int i = 0; i < 12; i++) begin
          case (kind)
            0: pattern = '{45, 45};
            1: pattern = '{46, x, 46};
            default: pattern = '{47, x, y, 47};
          endcase
          foreach (pattern[k])
            void'(writer.unicast(pattern[k], rounds == 0 ? 1 : urange(1, 2)));
        end
        wait_notices();
      end
    end
    drain("R4 drain");
    audit("handover");
  endtask

  // A counter_read is no queue operation. A queue brought into the cache by
  // an append stays cached across counter reads whose address equals its
  // number, so the request that follows counts no miss.
  task automatic counter_reads_keep_cache();
    bit [31:0] misses_before;
    bit [31:0] misses_after;
    scheduler.mode = SERVE_NONE;
    for (int q = 0; q < 8; q++) begin
      wait_pool(1);
      void'(writer.unicast(q, 1));
      wait_notices();
      config_read(7, 7, 0, misses_before);
      if (q < 6)
        config_expect(7, q, 0, 32'(model.counter[q]), 32'hFFFF);
      else
        void'(writer.config_op(7, q, 0));
      wait_idle("counter read");
      direct(q, 1);
      wait_idle("request after counter read");
      config_read(7, 7, 0, misses_after);
      if (misses_after[15:0] != misses_before[15:0])
        fail($sformatf("queue %0d: %0d cache misses across a counter read of address %0d", q, misses_after[15:0] - misses_before[15:0], q));
    end
  endtask

  // group rewrites racing multicast descriptors, limits, queue reads, counters
  task automatic run_config();
    int set_a [$];
    int set_b [$];
    int use_b;
    bit [31:0] value;

    config_expect(0, 0, 0, 32'h4951_4D01, 32'hFFFF_FFFF);
    void'(writer.config_op(11, 0, 0));
    void'(writer.config_op(15, 3, 0));
    void'(writer.config_op(6, 17, 0));
    wait_idle("id and unknown ops");

    // malformed: kind 3, unicast with zero cells, multicast with 255 cells
    void'(writer.raw({2'd3, 62'h1234}));
    void'(writer.raw({2'd0, 9'd5, 13'd0, 13'd0, 8'd0, 6'd0, 13'd0}));
    void'(writer.raw({2'd1, 8'd5, 1'b0, 13'd0, 13'd0, 8'd255, 6'd0, 13'd0}));
    wait_idle("malformed");
    check_counters("malformed count");

    // group read back
    set_a = '{40, 41, 42, 43};
    set_b = '{44, 45, 46, 47, 48, 49, 50};
    set_group(5, set_a);
    for (int s = 0; s < 5; s++)
      void'(writer.config_op(3, 5, s));
    wait_idle("group read");

    // R12: rewrites race multicast descriptors, one slot staged at a time
    scheduler.mode = SERVE_CELLS;
    scheduler.request_percent = 60;
    writer.pool_target = 32;
    use_b = 1;
    for (int round = 0; round < 12; round++) begin
      if (use_b) begin
        foreach (set_b[s]) begin
          void'(writer.config_op(1, s, set_b[s]));
          void'(writer.multicast(5, urange(1, 2)));
        end
        void'(writer.config_op(2, 5, set_b.size()));
      end else begin
        foreach (set_a[s]) begin
          void'(writer.config_op(1, s, set_a[s]));
          void'(writer.multicast(5, urange(1, 2)));
        end
        void'(writer.config_op(2, 5, set_a.size()));
      end
      void'(writer.multicast(5, 1));
      void'(writer.unicast(40 + round % 11, 2));
      use_b = !use_b;
      while (writer.backlog() > 6)
        @(tick);
    end
    drain("rewrite drain");

    // limit writes and queue reads
    for (int q = 60; q < 64; q++) begin
      set_limit(q, q - 58);
      config_expect(5, q, 0, {10'd0, 1'b0, 1'b1, 6'(q - 58), 14'd0}, 32'h003F_FFFF);
    end
    scheduler.mode = SERVE_NONE;
    void'(writer.unicast(61, 5));
    void'(writer.unicast(61, 3));
    void'(writer.multicast(5, 2));
    wait_notices();
    config_expect(5, 61, 0, {10'd0, 1'b0, 1'b0, 6'd3, 14'd8}, 32'h003F_FFFF);
    config_expect(5, 40, 0, {10'd0, 1'b0, 1'b0, 6'd63, 14'd3}, 32'h003F_FFFF);
    wait_idle("queue read");
    // a queue at limit code 2 (256 cells) refuses what does not fit
    void'(writer.unicast(60, 200));
    void'(writer.unicast(60, 57));
    void'(writer.unicast(60, 56));
    wait_idle("limit code 2");
    config_expect(5, 60, 0, {10'd0, 1'b0, 1'b0, 6'd2, 14'd256}, 32'h003F_FFFF);
    wait_idle("queue read");
    drain("limit drain");

    // counters
    check_counters("counters");
    counter_reads_keep_cache();
    void'(writer.config_op(8, 0, 0));
    wait_idle("counter clear");
    check_counters("cleared counters");
    config_read(7, 7, 0, value);
    $display("cache misses %0d", value[15:0]);
    audit("config");
  endtask

  // a data cell's link entry as the block stores it
  function automatic bit [31:0] data_entry(bit [12:0] next, bit eop, bit [5:0] len);
    return {next, 1'b0, eop, len, 11'd0};
  endfunction

  // every single flip and a sample of double flips on held cells of each
  // bank, read back through link_read; the cells are written clean after
  task automatic flip_sweep(int singles_cells = 1);
    int index [$];
    bit [12:0] target;
    bit [31:0] value;
    int flip_a;
    int flip_b;
    wait_pool(4 * singles_cells + 8);
    for (int bank = 0; bank < 4; bank++) begin
      index = writer.pool.find_index(x) with (x[1:0] == bank);
      if (index.size() < singles_cells) begin
        fail($sformatf("flip sweep: the writer holds no cell of bank %0d", bank));
        continue;
      end
      for (int k = 0; k < singles_cells; k++) begin
        target = writer.pool[index[k]];
        for (int f = 1; f <= 39; f++) begin
          if (f % 2 != 0)
            value = rand32();
          else
            value = data_entry(13'(urange(1, 8191)), f % 4 == 0, 6'(urange(0, 63)));
          void'(writer.config_op(9, target, value, f, 0));
          void'(writer.config_op(10, target, 0));
        end
        for (int d = 0; d < 10; d++) begin
          flip_a = urange(1, 39);
          flip_b = urange(1, 38);
          if (flip_b >= flip_a)
            flip_b++;
          void'(writer.config_op(9, target, rand32(), flip_a, flip_b));
          void'(writer.config_op(10, target, 0));
        end
        // values above 39 flip nothing
        void'(writer.config_op(9, target, rand32(), urange(40, 63), 0));
        void'(writer.config_op(10, target, 0));
        void'(writer.config_op(9, target, data_entry(0, 1, 0), 0, 0));
        void'(writer.config_op(10, target, 0));
        wait_idle("flip sweep");
      end
    end
  endtask

  // a double error in the head cell of a two-cell packet stops queue q; one
  // of the packet's two request counts is used here
  task automatic stop_queue(int q);
    qm_job packet;
    qm_job flip;
    wait_pool(2);
    packet = writer.unicast(q, 2);
    for (int c = 0; c < 2; c++)
      packet.cells.push_back(writer.pool.pop_front());
    flip = new();
    flip.kind = JOB_CONFIG;
    flip.desc = {2'd2, 4'd9, packet.cells[0], 6'(urange(1, 19)), 6'(urange(20, 39)), 1'b0,
                 data_entry(packet.cells[1], 0, packet.lengths[0])};
    packet.before_desc = flip;
    wait_notices();
    direct(q, 1);
    wait_idle("queue stop");
  endtask

  // counter reads whose address names a stopped queue leave it stopped
  task automatic counters_on_stopped_queues();
    bit [31:0] value;
    for (int q = 0; q < 8; q++)
      stop_queue(q);
    for (int a = 0; a < 8; a++) begin
      if (a == 0 || (a >= 2 && a <= 5))
        config_expect(7, a, 0, 32'(model.counter[a]), 32'hFFFF);
      else
        void'(writer.config_op(7, a, 0));
    end
    wait_idle("counter reads");
    config_read(7, 1, 0, value);
    if (value[15:0] < 8)
      fail($sformatf("uncorrectable counter %0d after eight stopped queues", value[15:0]));
    for (int q = 0; q < 8; q++)
      direct(q, 1);
    wait_idle("stopped requests");
    for (int q = 0; q < 8; q++) begin
      config_expect(5, q, 0, 32'h0020_0000, 32'h0020_0000);
      void'(writer.config_op(6, q, 0));
      config_expect(5, q, 0, 32'h0010_0000 | (32'd63 << 14), 32'h003F_FFFF);
    end
    wait_idle("flush");
    for (int q = 0; q < 8; q++) begin
      scheduler.forget(q);
      void'(writer.unicast(q, urange(1, 3)));
    end
    drain("after flush");
  endtask

  // A held cell gets a stale entry (middle cell, length 63, no end of packet,
  // with flip a single-bit error) and is then the tail of a packet; it is
  // dequeued while it is still the queue's tail, with no corrected flag,
  // then the queue is evicted and must read empty.
  task automatic stale_tail(int q, int cells, bit evict, bit flip);
    qm_job packet;
    qm_job stale;
    wait_pool(cells);
    packet = writer.packet(JOB_UNICAST, q, cells, urange(0, 62));
    for (int c = 0; c < cells; c++)
      packet.cells.push_back(writer.pool.pop_front());
    stale = new();
    stale.kind = JOB_CONFIG;
    stale.desc = {2'd2, 4'd9, packet.cells[cells - 1], 6'(flip ? urange(1, 39) : 0), 6'd0, 1'b0,
                  data_entry(13'(urange(1, 8191)), 0, 63)};
    packet.before_desc = stale;
    wait_notices();
    direct(q, cells);
    wait_idle("stale tail");
    if (evict)
      evict_all_but(128);
    direct(q, 1);
    config_expect(5, q, 0, 32'h0010_0000, 32'h003F_FFFF & ~(32'h3F << 14));
    wait_idle("stale tail empty");
    void'(writer.unicast(q, urange(1, 3)));
    wait_notices();
    direct(q, scheduler.count[q]);
    wait_idle("stale tail refill");
  endtask

  // A single flipped check bit in the head cell's entry of a two-cell packet
  // is corrected on the dequeue and flagged, for each of the seven check bits.
  // The queue must keep running.
  task automatic check_bit_sweep(int q);
    qm_job packet;
    qm_job flip;
    for (int f = 33; f <= 39; f++) begin
      wait_pool(2);
      packet = writer.unicast(q, 2);
      for (int c = 0; c < 2; c++)
        packet.cells.push_back(writer.pool.pop_front());
      flip = new();
      flip.kind = JOB_CONFIG;
      flip.desc = {2'd2, 4'd9, packet.cells[0], 6'(f), 6'd0, 1'b0, data_entry(packet.cells[1], 0, packet.lengths[0])};
      packet.before_desc = flip;
      wait_notices();
      direct(q, 2);
      wait_idle("check bit flip");
      config_expect(5, q, 0, 32'h0010_0000, 32'h0030_0000);
      wait_idle("check bit queue state");
    end
  endtask

  // Queue q is stopped on a double error in the entry of a bank 0 cell whose
  // next is the cell itself (both flipped bits are check bits). Every later
  // request to q reads that entry again and gets kind 3, and its raw next
  // gives the request behind the same cell. Requests to q in consecutive
  // cycles therefore read bank 0 in every cycle and take no cell: the first
  // claims the bank, and each later one displaces the access that the bank
  // granted into its retry register, so no access of bank 0 goes on while
  // they run. Requests to an empty queue read no bank and hold nothing.
  task automatic stop_on_own_cell(int q);
    qm_job packet;
    qm_job flip;
    wait_banks(2);
    packet = writer.unicast(q, 2);
    packet.cells.push_back(take_held(0));
    packet.cells.push_back(take_held(1));
    flip = new();
    flip.kind = JOB_CONFIG;
    flip.desc = {2'd2, 4'd9, packet.cells[0], 6'd33, 6'd34, 1'b0, data_entry(packet.cells[0], 0, packet.lengths[0])};
    packet.before_desc = flip;
    wait_notices();
    direct(q, 1);
    wait_idle("bank 0 hold, queue stop");
    scheduler.forget(q);
  endtask

  // Requests to the stopped queue 300 in consecutive cycles hold bank 0. The
  // first write that reaches bank 0 after they start waits in its retry
  // register, and the later ones wait in its queue. The packet c, d is
  // dequeued from queue q in the middle of the requests.
  //
  // Case C9, with spare_first. A link_write of a spare bank 0 cell takes the
  // retry register, so c's link write and a link_write of the same entry
  // with one length bit inverted wait together in bank 0's queue, the newer
  // one on lane 0. The dequeue must take the link_write and correct it. The
  // OR of the two code words is the link write's own word, which is clean,
  // since the inverted bit is a one there.
  //
  // Case C12, without spare_first. c's link write takes the retry register
  // itself and stays there until the dequeue read of c, seven cycles later.
  // The macro holds a stale entry of c (end of packet, length 0). Without
  // rewrite the read must take the link write from the retry register. With
  // rewrite, the inverted link_write follows into the queue, and only it may
  // match, so the cell must come corrected.
  task automatic dequeue_behind_queued_writes(int q, bit [12:0] spare, bit spare_first, bit rewrite);
    qm_job packet;
    qm_job change;
    bit [12:0] head;
    bit [12:0] second;
    int waited;

    wait_banks(2);
    head = take_held(0);
    second = take_held(1);
    if (!spare_first) begin
      void'(writer.config_op(9, head, data_entry(13'(urange(1, 8191)), 1, 0)));
      wait_idle("queued-word dequeue, stale entry");
      wait_cycles(4);
    end

    // writes queued behind the requests
    direct(300, 200);
    wait_cycles(12);
    // The link write goes on its own port, so it would pass the spare's
    // link_write, which waits for the configuration unit.
    if (spare_first) begin
      void'(writer.config_op(9, spare, data_entry(0, 1, 0)));
      waited = 0;
      while ((!writer.idle() || model.responses.size() != 0) && waited < 100) begin
        @(tick);
        waited++;
      end
    end
    packet = writer.unicast(q, 2);
    packet.cells.push_back(head);
    packet.cells.push_back(second);
    if (rewrite) begin
      change = new();
      change.kind = JOB_CONFIG;
      change.desc = {2'd2, 4'd9, head, 6'(urange(12, 17)), 6'd0, 1'b0, data_entry(second, 0, packet.lengths[0])};
      packet.before_desc = change;
    end

    // both cells requested next, once notified
    waited = 0;
    while (scheduler.count[q] < 2 && waited < 100) begin
      @(tick);
      waited++;
    end
    scheduler.direct.push_front(q);
    scheduler.direct.push_front(q);
    wait_cycles(8);
    if (waited >= 100 || scheduler.direct.size() < 100)
      fail($sformatf("queued-word dequeue: the requests ran out before the dequeue (%0d cycles)", waited));
    scheduler.direct.delete();
    wait_idle("queued-word dequeue");
  endtask

  // Case C12 with claims. Requests to the stopped queues 301 to 304 in turn
  // claim bank 0 in every cycle, since none of them has a request on the
  // same queue in the three stages ahead, and a claimed bank grants nothing.
  // c's link write and the inverted link_write of c then both reach bank 0's
  // queue and stay there. At cycle offset after the link_write's descriptor
  // is taken, the requests turn to queue 300, whose second request displaces
  // the older write into the retry register. The offsets cover a load
  // before the newer write arrives, at the edge at which it arrives and
  // after it. c must come corrected in every trial.
  task automatic dequeue_behind_claimed_writes(int q, int offset);
    qm_job packet;
    qm_job change;
    bit [12:0] head;
    bit [12:0] second;
    int waited;

    wait_banks(2);
    head = take_held(0);
    second = take_held(1);
    for (int k = 0; k < 50; k++)
      direct(301 + k % 4, 1);
    wait_cycles(12);
    writer.desc_percent = 0;
    packet = writer.unicast(q, 2);
    packet.cells.push_back(head);
    packet.cells.push_back(second);
    change = new();
    change.kind = JOB_CONFIG;
    change.desc = {2'd2, 4'd9, head, 6'(urange(12, 17)), 6'd0, 1'b0, data_entry(second, 0, packet.lengths[0])};
    packet.before_desc = change;
    waited = 0;
    while ((writer.jobs.size() != 0 || writer.linking != null || writer.ready_jobs.size() < 2) && waited < 100) begin
      @(tick);
      waited++;
    end
    if (waited >= 100)
      fail("claimed-write dequeue: the link write was not taken");
    if (offset >= 0) begin
      writer.desc_percent = 100;
      wait_cycles(1 + offset);
    end
    if (scheduler.direct.size() == 0)
      fail("claimed-write dequeue: the claims ran out before the turn");
    scheduler.direct.delete();
    direct(300, 200);
    if (offset < 0) begin
      wait_cycles(-offset - 1);
      writer.desc_percent = 100;
    end

    waited = 0;
    while (scheduler.count[q] < 2 && waited < 100) begin
      @(tick);
      waited++;
    end
    wait_cycles(4);
    scheduler.direct.push_front(q);
    scheduler.direct.push_front(q);
    wait_cycles(8);
    if (waited >= 100 || scheduler.direct.size() < 100)
      fail($sformatf("claimed-write dequeue: the requests ran out before the dequeue (%0d cycles)", waited));
    scheduler.direct.delete();
    wait_idle("claimed-write dequeue");
  endtask

  // Case C13. Queue q holds one copy x, its tail, with payload cells p1, p2
  // and p3. p1's entry has a single-bit error in its end-of-packet bit, so
  // the raw data that the request behind p1 takes its pointer from ends the
  // copy, and that request reads no cell. Requests in cycles 0 to 3 must
  // still return x, p1 (corrected), p2 and p3, while a one-cell element c is
  // taken in cycle offset and lands around the read of the third request.
  // That request took a request count, so it must never get kind 2. c is
  // requested after its notice.
  task automatic corrected_end_beside_append(int q, int group, int offset);
    qm_job packet;
    qm_job flip;
    scheduler.mode = SERVE_NONE;
    wait_pool(4);
    packet = writer.multicast(group, 3);
    for (int c = 0; c < 3; c++)
      packet.cells.push_back(writer.pool.pop_front());
    flip = new();
    flip.kind = JOB_CONFIG;
    flip.desc = {2'd2, 4'd9, packet.cells[0], 6'd18, 6'd0, 1'b0, data_entry(packet.cells[1], 0, packet.lengths[0])};
    packet.before_desc = flip;
    wait_notices();
    wait_cycles(8);
    void'(writer.unicast(q, 1));
    hold_descriptor("case C13");
    requests_beside_descriptor($sformatf("case C13, offset %0d", offset), offset, '{q, q, q, q}, 0);
    wait_notices();
    direct(q, scheduler.count[q]);
    wait_idle($sformatf("case C13, offset %0d", offset));
  endtask

  // Offers taken slowly keep the bank FIFOs that hold cells full, so they
  // must come from those banks in turn. With every bank holding cells the
  // bank steps by one; with cells only in banks 0 and 2 it steps by two.
  task automatic offer_order(int step = 1, int cells = 24);
    int waited;
    writer.take_percent = 20;
    offer_log.delete();
    offer_logging = 1;
    writer.pool_target = writer.pool.size() + cells;
    waited = 0;
    while (offer_log.size() < cells && waited < 2000) begin
      @(tick);
      waited++;
    end
    offer_logging = 0;
    writer.take_percent = 100;
    if (offer_log.size() < cells)
      fail($sformatf("offer order: %0d cells taken", offer_log.size()));
    for (int i = 1; i < offer_log.size(); i++)
      if (offer_log[i][1:0] != 2'(offer_log[i - 1][1:0] + 2'(step)))
        fail($sformatf("offer order: cell %0d of bank %0d offered after cell %0d of bank %0d",
                       offer_log[i], offer_log[i][1:0], offer_log[i - 1], offer_log[i - 1][1:0]));
  endtask

  // A refused chain whose middle entry has a double error or a null next
  // ends its walk at that cell. The cells after it stay allocated until the
  // next reset, which the model counts, and are never offered meanwhile.
  task automatic refused_walk_ends();
    qm_job packet;
    qm_job broken;
    set_limit(85, 0);
    wait_idle("refusal limit");
    for (int trial = 0; trial < 4; trial++) begin
      wait_pool(6);
      packet = writer.unicast(85, 6);
      for (int c = 0; c < 6; c++)
        packet.cells.push_back(writer.pool.pop_front());
      broken = new();
      broken.kind = JOB_CONFIG;
      if (trial % 2 == 0)
        broken.desc = {2'd2, 4'd9, packet.cells[1 + trial / 2], 6'(urange(1, 19)), 6'(urange(20, 39)), 1'b0,
                       data_entry(packet.cells[2 + trial / 2], 0, 63)};
      else
        broken.desc = {2'd2, 4'd9, packet.cells[1 + trial / 2], 6'd0, 6'd0, 1'b0, data_entry(13'd0, 0, 63)};
      packet.before_desc = broken;
      wait_idle("refused chain with a broken entry");
    end
    audit("refused walks ended early", 0);
  endtask

  // single and double errors written through link_write
  task automatic run_ecc();
    qm_job packet;
    qm_job flip;
    int bit_a;
    bit [31:0] value;
    bit [12:0] spare;
    writer.pool_target = 32;
    scheduler.mode = SERVE_NONE;
    void'(writer.config_op(8, 0, 0));
    wait_idle("clear");

    flip_sweep(2);

    // single errors in next fields, read back, then bursts over them
    for (int i = 0; i < 6; i++) begin
      bit_a = 19 + (i * 5) % 13;
      wait_pool(8);
      packet = writer.unicast(70 + i % 3, 4 + i % 3);
      for (int c = 0; c < packet.cells_wanted; c++)
        packet.cells.push_back(writer.pool.pop_front());
      flip = new();
      flip.kind = JOB_CONFIG;
      flip.desc = {2'd2, 4'd9, packet.cells[1], 6'(bit_a + 1), 6'd0, 1'b0, data_entry(packet.cells[2], 0, packet.lengths[1])};
      packet.before_desc = flip;
      wait_notices();
      void'(writer.config_op(10, packet.cells[1], 0));
      wait_idle("link read");
      direct(70 + i % 3, packet.cells_wanted);
      wait_idle("corrected burst");
    end
    config_expect(7, 0, 0, 6, 32'hFFFF);
    wait_idle("corrected count");
    check_bit_sweep(90);
    config_expect(7, 0, 0, 13, 32'hFFFF);
    config_expect(7, 1, 0, 0, 32'hFFFF);
    wait_idle("check bit counts");

    // Cases C9 and C12. Both queues are in the cache first, because a miss
    // holds the requests for some cycles and bank 0 would drain.
    wait_pool(16);
    stop_on_own_cell(300);
    direct(92, 1);
    wait_idle("queued-word dequeue, empty queue");
    wait_pool(16);
    spare = take_held(0);
    for (int trial = 0; trial < 10; trial++)
      dequeue_behind_queued_writes(92, spare, 1, 1);
    for (int trial = 0; trial < 8; trial++)
      dequeue_behind_queued_writes(92, spare, 0, trial % 2);
    for (int k = 1; k <= 4; k++)
      stop_on_own_cell(300 + k);
    for (int offset = -6; offset <= 3; offset++)
      dequeue_behind_claimed_writes(92, offset);
    writer.pool.push_back(spare);
    for (int k = 0; k <= 4; k++)
      void'(writer.config_op(6, 300 + k, 0));
    wait_idle("bank 0 hold, flush");

    // case C13, the copy's cells released as soon as they are taken
    set_group(5, '{94});
    direct(94, 1);
    wait_idle("case C13, group");
    reader.delay_min = 0;
    reader.delay_max = 0;
    for (int offset = -2; offset <= 9; offset++)
      corrected_end_beside_append(94, 5, offset);
    reader.delay_min = 1;
    reader.delay_max = 16;

    // a double error stops the queue until it is flushed
    wait_pool(8);
    packet = writer.unicast(80, 4);
    for (int c = 0; c < 4; c++)
      packet.cells.push_back(writer.pool.pop_front());
    flip = new();
    flip.kind = JOB_CONFIG;
    flip.desc = {2'd2, 4'd9, packet.cells[2], 6'd21, 6'd34, 1'b0, data_entry(packet.cells[3], 0, packet.lengths[2])};
    packet.before_desc = flip;
    wait_notices();
    direct(80, 4);
    wait_idle("double error burst");
    direct(80, 2);
    wait_idle("stopped queue");
    config_expect(5, 80, 0, 32'h0020_0000, 32'h0020_0000);
    config_read(7, 1, 0, value);
    if (value[15:0] == 0)
      fail("uncorrectable counter still zero");
    void'(writer.config_op(6, 80, 0));
    config_expect(5, 80, 0, 32'h0010_0000 | (32'd63 << 14), 32'h003F_FFFF);
    wait_idle("flush");
    void'(writer.unicast(80, 3));
    wait_notices();
    direct(80, 3);
    wait_idle("after flush");
    counters_on_stopped_queues();
    refused_walk_ends();
    writer.pool_target = 0;
    wait_cycles(20);
    audit("ecc before reset", 0);

    // the flushed cells come back only with a reset
    reset_block(4);
    offer_order();
    writer.pool_target = 16;
    void'(writer.unicast(81, 2));
    wait_notices();
    direct(81, 2);
    drain("ecc drain");
    audit("ecc");
  endtask

  // egress hold-off: the reader stalls for long stretches
  task automatic run_holdoff();
    int members [$];
    pick_members(members, 5, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11});
    set_group(9, members);
    wait_idle("group");
    traffic_queue_low = 0;
    traffic_queue_high = 11;
    traffic_cells_min = 1;
    traffic_cells_max = 6;
    traffic_groups = '{9};
    traffic_multicast_percent = 15;
    traffic_multicast_cells_max = 3;
    traffic_config_percent = 4;
    traffic_backlog = 4;
    traffic_queued_cap = 1500;
    scheduler.mode = SERVE_CELLS;
    scheduler.request_percent = 100;
    reader.ready_percent = 70;
    reader.stall_percent = 2;
    reader.stall_min = 50;
    reader.stall_max = 400;
    reader.delay_max = 60;
    traffic(4000);
    traffic_config_percent = 0;
    drain("holdoff drain");
    audit("holdoff");
  endtask

  // a held cell of the given bank, or -1
  function automatic int held_cell(int bank);
    int index [$];
    index = writer.pool.find_first_index(x) with (x[1:0] == bank);
    return index.size() != 0 ? int'(writer.pool[index[0]]) : -1;
  endfunction

  // A link write and read of a held cell of every bank, the first
  // configuration reads after online. The cells are kept out of the pool
  // meanwhile, so that no packet's link write lands on them.
  task automatic link_check_after_online();
    int target;
    int index [$];
    bit [12:0] aside [$];
    if (writer.pool_target < 8)
      writer.pool_target = 8;
    wait_pool(8);
    for (int bank = 3; bank >= 0; bank--) begin
      index = writer.pool.find_first_index(x) with (x[1:0] == bank);
      if (index.size() == 0) begin
        fail($sformatf("no held cell of bank %0d after online", bank));
        continue;
      end
      target = writer.pool[index[0]];
      writer.pool.delete(index[0]);
      aside.push_back(13'(target));
      void'(writer.config_op(9, target, data_entry(13'(urange(1, 8191)), 0, 6'(urange(0, 63))), 0, 0));
      void'(writer.config_op(10, target, 0));
    end
    wait_idle("link check after online");
    foreach (aside[i])
      writer.pool.push_back(aside[i]);
  endtask

  // Test mode with scan_en low: the block runs on, and rst_n acts at the
  // first edge that samples it, with init two cycles shorter.
  task automatic scan_mode_reset();
    traffic(100);
    scan_mode = 1;
    traffic(urange(200, 400));
    scan_mode = 0;
    traffic(50);
    scan_mode = 1;
    traffic(urange(20, 60));
    reset_edges = 1;
    reset_block(4);
    reset_edges = 3;
    if (init_cycles[init_cycles.size() - 1] != init_cycles[0] - 2)
      fail($sformatf("init took %0d cycles after a reset in test mode, expected %0d", init_cycles[init_cycles.size() - 1], init_cycles[0] - 2));
    wait_cycles(3);
    scan_mode = 0;
    traffic(300);
  endtask

  // reset alone, at its minimum length, in mid-traffic
  task automatic run_reset();
    int members [$];
    int target;
    int waited;
    pick_members(members, 4, '{0, 1, 2, 3, 4, 5, 6, 7});
    for (int r = 0; r < 3; r++) begin
      set_group(4, members);
      traffic_queue_low = 0;
      traffic_queue_high = 47;
      traffic_cells_min = 1;
      traffic_cells_max = 6;
      traffic_groups = '{4};
      traffic_multicast_percent = 20;
      traffic_multicast_cells_max = 3;
      traffic_backlog = 4;
      traffic_queued_cap = 1200;
      writer.pool_target = urange(4, 40);
      scheduler.mode = SERVE_CELLS;
      scheduler.request_percent = urange(30, 100);
      reader.ready_percent = urange(40, 100);
      reader.delay_max = urange(5, 100);
      traffic(urange(300, 900));

      // a link read of bank 2 still open when rst_n falls, 0 to 6 cycles
      // after its descriptor is taken
      waited = 0;
      while (writer.backlog() != 0 && waited < 2000) begin
        @(tick);
        waited++;
      end
      target = held_cell(2);
      if (target >= 0) begin
        void'(writer.config_op(10, target, 0));
        while (!writer.idle() && waited < 4000) begin
          @(tick);
          waited++;
        end
        wait_cycles(r * 3);
      end

      // the peers keep a request, a descriptor, a release and a cell ready
      // up while offline; the first three must be ignored until online
      poke_offline = 1;
      poke_queue = 9'(urange(300, 511));
      writer.poke_offline = 1;
      poke_release_until = cycle + (init_cycles.size() != 0 ? init_cycles[0] : 2000) - 8;
      fork
        reset_block(4);
        begin
          while (online)
            @(tick);
          void'(writer.config_op(0, 0, 0));
          direct(poke_queue, 1);
        end
      join
      poke_offline = 0;
      writer.poke_offline = 0;
      if (init_cycles.size() >= 2 && init_cycles[init_cycles.size() - 1] != init_cycles[0])
        fail($sformatf("init took %0d cycles, and %0d after power-on", init_cycles[init_cycles.size() - 1], init_cycles[0]));
      // traffic in the first cycles, with no configuration but link tests
      traffic_groups.delete();
      link_check_after_online();
      traffic(200);
    end
    scan_mode_reset();
    drain("reset drain");
    audit("reset");
    $display("init cycles: %p", init_cycles);
  endtask

  // wait until the offers have stopped for 200 cycles
  task automatic wait_offers_stopped();
    int waited;
    waited = 0;
    while (waited < 200) begin
      @(tick);
      waited = ing_cell_valid ? 0 : waited + 1;
      if (cycle > max_cycles - 1000)
        break;
    end
  endtask

  // The writer holds all but the sixteen cells kept back, and sixteen queued
  // copies use those up, so no bank holds a free cell. A refused packet then
  // frees cells of banks 0 and 2 only. The turn must skip banks 1 and 3, so
  // the offers alternate between banks 0 and 2.
  task automatic offers_from_two_banks();
    qm_job refused;
    int index [$];
    int tries;
    bit [31:0] value;
    wait_offers_stopped();
    if (model.free_expected() != 16)
      fail($sformatf("two-bank offers: offers stopped with %0d free cells, expected 16", model.free_expected()));
    scheduler.mode = SERVE_NONE;
    void'(writer.multicast(10, 1));
    void'(writer.multicast(11, 1));
    wait_notices();
    config_expect(7, 6, 0, 0, 32'h1FFF);
    wait_idle("two-bank offers, reserve used");

    writer.take_all = 0;
    writer.pool_target = 0;
    refused = writer.unicast(221, 64);
    for (int c = 0; c < 64; c++) begin
      index = writer.pool.find_first_index(x) with (x[1:0] == 2 * (c % 2));
      if (index.size() == 0) begin
        fail("two-bank offers: the writer holds too few cells of banks 0 and 2");
        return;
      end
      refused.cells.push_back(writer.pool[index[0]]);
      writer.pool.delete(index[0]);
    end
    wait_idle("two-bank offers, refusal");
    for (tries = 0; tries < 20; tries++) begin
      config_read(7, 6, 0, value);
      if (value[12:0] == 64)
        break;
      wait_cycles(50);
    end
    if (value[12:0] != 64)
      fail($sformatf("two-bank offers: free_cells %0d after the refusal, expected 64", value[12:0]));
    offer_order(2, 24);
  endtask

  // free cells of one bank in the model, less the one on the writer's port
  function automatic void bank_free_cells(int bank, ref bit [12:0] cells [$]);
    cells.delete();
    for (int c = bank; c < 8192; c += 4)
      if (c != 0 && model.state[c] == FREE && !(ing_cell_valid && ing_cell_ptr == 13'(c)))
        cells.push_back(13'(c));
  endfunction

  function automatic int bank_free(int bank);
    bit [12:0] cells [$];
    bank_free_cells(bank, cells);
    return cells.size();
  endfunction

  // The writer takes offers beyond its pool target until it holds a cell of
  // each of the first banks.
  task automatic wait_banks(int banks);
    int waited;
    int target;
    int index [$];
    target = writer.pool_target;
    for (int bank = 0; bank < banks; bank++) begin
      waited = 0;
      index = writer.pool.find_first_index(x) with (x[1:0] == 2'(bank));
      while (index.size() == 0 && waited < 2000) begin
        writer.pool_target = writer.pool.size() + 1;
        @(tick);
        waited++;
        index = writer.pool.find_first_index(x) with (x[1:0] == 2'(bank));
      end
    end
    writer.pool_target = target;
  endtask

  // a held cell of one bank, out of the writer's pool
  function automatic bit [12:0] take_held(int bank);
    int index [$];
    bit [12:0] picked;
    index = writer.pool.find_first_index(x) with (x[1:0] == 2'(bank));
    if (index.size() == 0) begin
      fail($sformatf("the writer holds no cell of bank %0d", bank));
      return 13'd0;
    end
    picked = writer.pool[index[0]];
    writer.pool.delete(index[0]);
    return picked;
  endfunction

  // one-cell packets to a queue at limit 0 free their cells without a link read
  function automatic void refuse_cell(bit [12:0] ptr);
    qm_job j;
    j = writer.unicast(221, 1);
    j.cells.push_back(ptr);
  endfunction

  // The writer takes offers until bank 0 has no free cell left in its FIFO
  // or list, which is when eight cells in a row have come from other banks.
  // The copy-cell register, which the bench cannot see, may hold one free
  // cell of bank 0. It is the same cell every time, since no copy is made
  // meanwhile, so any other free cell of bank 0 that is never offered again
  // has been lost from the list. Cells of bank 2 are freed first, so that the
  // offers do not stop at the reserve.
  int copy_register_cell = -2;

  task automatic empty_bank0();
    bit [12:0] left [$];
    int waited;
    int quiet;
    bit [12:0] last;
    bit done;
    repeat (bank_free(0) + 32 - bank_free(2))
      refuse_cell(take_held(2));
    wait_idle("queued-word pops, bank 2");
    waited = 0;
    quiet = 0;
    last = 0;
    done = 0;
    writer.take_all = 1;
    while (waited < 3000 && !done) begin
      @(tick);
      waited++;
      if (ing_cell_valid && ing_cell_ptr != last) begin
        last = ing_cell_ptr;
        quiet = (ing_cell_ptr[1:0] == 0) ? 0 : quiet + 1;
      end
      if (quiet >= 8) begin
        bank_free_cells(0, left);
        if (copy_register_cell == -2 && left.size() <= 1)
          copy_register_cell = left.size() != 0 ? int'(left[0]) : -1;
        if (left.size() == 0)
          done = copy_register_cell == -1;
        else if (left.size() == 1)
          done = copy_register_cell == int'(left[0]);
      end
    end
    writer.take_all = 0;
    if (!done)
      fail($sformatf("queued-word pops: %0d free cells of bank 0 are not offered (first %0d)", left.size(),
                     left.size() != 0 ? int'(left[0]) : -1));
    wait_cycles(2);
  endtask

  // Requests to the stopped queue 300 in consecutive cycles hold bank 0 (see
  // stop_on_own_cell). With bank 0's FIFO full and its list empty, a
  // link_write of a held cell, a refusal of that cell and a refusal of a
  // second one leave two writes of the first cell's word queued: the
  // link_write, and the list entry that links the cell to the second one.
  // Three offers from bank 0 then start a pop of the first cell once the
  // requests end, and the pop must take the list entry. The link_write's next
  // is the complement of the second cell, so that neither the older word nor
  // a mix of the two gives the list's next, and a wrong head shows in the
  // offers that follow. The first write of bank 0 after the requests start
  // waits in the retry register, so a link_write of a spare cell goes first.
  // Other writes of bank 0 go ahead of and between the two (ahead + 1 +
  // between at most 4, which the queue takes without refusing a push). Each
  // trial adds an odd number of bank 0 writes, so over eight trials the first
  // write lands in every slot of the queue.
  task automatic pop_behind_queued_write(int ahead, int between, ref bit [12:0] spare [$]);
    bit [12:0] target;
    bit [12:0] successor;
    bit [12:0] last;
    int loads;
    int waited;

    // bank 0: FIFO full, list empty
    empty_bank0();
    for (int k = 0; k < 8; k++)
      refuse_cell(take_held(0));
    if ((ahead + between) % 2 != 0)
      void'(writer.config_op(9, spare[3], data_entry(0, 1, 0)));
    wait_idle("queued-word pops, refill");
    wait_cycles(20);

    // writes queued behind the requests
    target = take_held(0);
    successor = take_held(0);
    direct(300, 400);
    wait_cycles(12);
    void'(writer.config_op(9, spare[4], rand32()));
    for (int k = 0; k < ahead; k++)
      void'(writer.config_op(9, spare[k], rand32()));
    void'(writer.config_op(9, target, {~successor, 1'b0, 18'(rand32())}));
    for (int k = 0; k < between; k++)
      void'(writer.config_op(9, spare[ahead + k], rand32()));
    refuse_cell(target);
    refuse_cell(successor);
    waited = 0;
    while (!writer.idle() && waited < 300) begin
      @(tick);
      waited++;
    end
    wait_cycles(30);

    // three offers from bank 0, then the pop
    waited = 0;
    loads = 0;
    last = ing_cell_valid ? ing_cell_ptr : 13'd0;
    writer.take_all = 1;
    while (loads < 3 && waited < 100) begin
      @(tick);
      waited++;
      if (ing_cell_valid && ing_cell_ptr != last) begin
        last = ing_cell_ptr;
        if (ing_cell_ptr[1:0] == 0)
          loads++;
      end
    end
    writer.take_all = 0;
    if (waited >= 100 || scheduler.direct.size() == 0)
      fail($sformatf("queued-word pops: the requests ran out before the pop (%0d cycles, %0d loads)", waited, loads));
    wait_cycles(4);
    scheduler.direct.delete();
    wait_idle("queued-word pops");
  endtask

  // Sweep of the pops behind queued writes, with the writer holding nearly
  // every cell, so that bank 0's list can be emptied by taking offers.
  task automatic pops_behind_queued_writes();
    bit [12:0] spare [$];
    copy_register_cell = -2;

    // the queued copies go first, since the model counts their cells free
    scheduler.mode = SERVE_CELLS;
    wait_idle("queued-word pops, copies", 1);
    scheduler.mode = SERVE_NONE;
    writer.pool_target = 0;
    writer.take_all = 0;
    writer.take_percent = 100;
    stop_on_own_cell(300);
    for (int k = 0; k < 5; k++)
      spare.push_back(take_held(0));
    // a failed trial would leave every later one to wait out its limits
    for (int ahead = 0; ahead <= 3; ahead++)
      for (int between = 0; ahead + between <= 3; between++)
        repeat (8)
          if (errors == 0)
            pop_behind_queued_write(ahead, between, spare);
    if (errors == 0)
      empty_bank0();
    while (spare.size() != 0)
      writer.pool.push_back(spare.pop_front());
  endtask

  // trials of C14 that check the full release buffer
  int buffer_checks = 0;

  // Case C14. Queue q holds x, a held cell of bank 0, as its tail. Requests
  // to the stopped queue 300 hold bank 0, and link_write of six spare bank 0
  // cells fill its retry register and five slots of its queue, so the write
  // ready of both lanes stays low. A one-cell element y is then appended to
  // q, and x's link write (next y) waits in the append pipeline. Once y is
  // notified, x is requested in the middle of the stream (its read claims
  // bank 0 as well) and gets next y from the waiting write. The reader
  // releases x delay cycles after the take, and the stream stops
  // stream_cycles after x's request. With behind, queue p holds w in the
  // same way and gets its element first, so that x's link write waits in the
  // second entry, behind w's, and w is requested and released right after x.
  // The release buffer is then full, and egr_rel_ready must be low at the end
  // of the stream.
  //
  // From the release on, the writer takes every cell it is offered. Should
  // x or w come back while the stream runs, it is sent at once as the first
  // cell of a two-cell packet to queue reuse. Its link write then reaches the
  // bank no later than the stale one of the append pipeline, which would
  // overwrite it, so the cell would be dequeued with end of packet and the
  // wrong next. The other cells taken are linked into one packet to the same
  // queue after the stream. The new elements of q and p and both packets
  // are dequeued and checked.
  task automatic release_behind_link_write(int q, int p, int reuse, bit behind, int delay, int stream_cycles,
                                           ref bit [12:0] spare [$]);
    qm_job packet;
    bit [12:0] early [$];
    bit [12:0] taken [$];
    int index [$];
    int pool_before;
    int waited;
    int full_since;

    // Bank 0 empty, so that a freed x goes to its FIFO and not to its list,
    // whose writes wait for the bank. Twelve cells beyond the reserve, so
    // that the writer is offered some.
    empty_bank0();
    for (int k = model.free_expected(); k < 28; k++)
      refuse_cell(take_held(1 + k % 3));
    early.push_back(take_held(0));
    packet = writer.unicast(q, 1);
    packet.cells.push_back(early[0]);
    if (behind) begin
      early.push_back(take_held(0));
      packet = writer.unicast(p, 1);
      packet.cells.push_back(early[1]);
    end
    wait_notices();
    wait_idle("release behind a link write, tails");

    // bank 0 held, both write lanes stopped
    direct(300, 400);
    wait_cycles(12);
    for (int k = 0; k < 6; k++)
      void'(writer.config_op(9, spare[k], data_entry(0, 1, 0)));
    if (behind) begin
      packet = writer.unicast(p, 1);
      packet.cells.push_back(take_held(2));
    end
    packet = writer.unicast(q, 1);
    packet.cells.push_back(take_held(1));
    waited = 0;
    while ((scheduler.count[q] < 2 || (behind && scheduler.count[p] < 2)) && waited < 200) begin
      @(tick);
      waited++;
    end
    if (waited >= 200)
      fail("release behind a link write: the elements were not notified");

    // x (and w) requested and released early, offers taken meanwhile
    reader.delay_min = delay;
    reader.delay_max = delay;
    if (behind)
      scheduler.direct.push_front(p);
    scheduler.direct.push_front(q);
    pool_before = writer.pool.size();
    full_since = -1;
    for (waited = 0; waited < stream_cycles; waited++) begin
      @(tick);
      if (behind && full_since < 0 && model.state[early[1]] == FREE)
        full_since = waited;
      if (!writer.take_all && model.state[early[0]] == FREE) begin
        pool_before = writer.pool.size();
        writer.take_all = 1;
      end
      foreach (early[i]) begin
        index = writer.pool.find_index(x) with (x == early[i]);
        if (index.size() != 0) begin
          writer.pool.delete(index[0]);
          packet = writer.unicast(reuse, 2);
          packet.cells.push_back(early[i]);
          packet.cells.push_back(take_held(1));
        end
      end
    end
    if (scheduler.direct.size() == 0)
      fail("release behind a link write: the requests ran out");

    // x and w fill the release buffer until x's link write has gone
    if (full_since >= 0 && waited - full_since >= 2) begin
      buffer_checks++;
      if (egr_rel_ready)
        fail($sformatf("release behind a link write, delay %0d: egr_rel_ready high with x and w waiting", delay));
    end
    scheduler.direct.delete();
    wait_cycles(30);
    writer.take_all = 0;
    reader.delay_min = 1;
    reader.delay_max = 16;
    while (writer.pool.size() > pool_before)
      taken.push_front(writer.pool.pop_back());
    if (taken.size() != 0) begin
      packet = writer.unicast(reuse, taken.size());
      packet.cells = taken;
    end
    direct(q, 1);
    if (behind)
      direct(p, 1);
    wait_notices();
    direct(reuse, scheduler.count[reuse]);
    wait_idle($sformatf("release behind a link write, delay %0d", delay));
  endtask

  task automatic releases_behind_link_writes();
    bit [12:0] spare [$];
    for (int k = 0; k < 6; k++)
      spare.push_back(take_held(0));
    for (int behind = 0; behind <= 1; behind++)
      for (int delay = 1; delay <= 36; delay++)
        release_behind_link_write(310, 312, 311, behind, delay, 40, spare);
    $display("case C14: release buffer full at the end of the requests in %0d trials", buffer_checks);
    if (buffer_checks == 0)
      fail("case C14: the release buffer was never full at the end of the requests");
    empty_bank0();
    while (spare.size() != 0)
      writer.pool.push_back(spare.pop_front());
    audit("release behind a link write", 0);
  endtask

  // the writer holds every cell it is offered while a multicast waits
  task automatic run_reserve();
    int members [$];
    bit [31:0] value;
    int waited;
    int issued_before;
    for (int i = 0; i < 12; i++)
      members.push_back(200 + i);
    set_group(10, members);
    set_group(11, '{212, 213, 214, 215});
    set_limit(221, 0);
    wait_idle("group");
    scheduler.mode = SERVE_NONE;
    writer.desc_percent = 0;
    writer.take_all = 1;
    void'(writer.multicast(10, 2));
    void'(writer.unicast(220, 1));
    waited = 0;
    while (waited < 200) begin
      @(tick);
      waited = ing_cell_valid ? 0 : waited + 1;
      if (cycle > 20000)
        break;
    end
    $display("writer holds %0d cells, model free %0d", writer.pool.size() + 3, model.free_expected());
    if (model.free_expected() != 16)
      fail($sformatf("offers stopped with %0d free cells, expected 16", model.free_expected()));
    writer.desc_percent = 100;
    wait_notices();
    scheduler.mode = SERVE_CELLS;
    wait_idle("reserve progress", 1);
    if (model.copies_seen != 12)
      fail($sformatf("%0d copies delivered, expected 12", model.copies_seen));
    config_read(7, 6, 0, value);
    $display("free_cells while held: %0d", value[12:0]);

    // copies that stay queued use up the cells kept back; the block must
    // have at least sixteen of them
    scheduler.mode = SERVE_NONE;
    issued_before = notices_seen;
    void'(writer.multicast(10, 1));
    void'(writer.multicast(10, 1));
    wait_cycles(400);
    $display("copies issued from the cells kept back: %0d", notices_seen - issued_before);
    if (notices_seen - issued_before < 16)
      fail($sformatf("only %0d copy cells while the writer held every other cell, expected 16", notices_seen - issued_before));
    scheduler.mode = SERVE_CELLS;
    wait_idle("reserve copies", 1);
    offers_from_two_banks();
    pops_behind_queued_writes();
    if (errors == 0)
      releases_behind_link_writes();
    reset_block(4);
    writer.take_all = 0;
    traffic_queue_low = 0;
    traffic_queue_high = 7;
    traffic_cells_max = 3;
    traffic(200);
    drain("reserve drain");
    audit("reserve");
  endtask

  initial begin
    string name;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    seed_random(seed);
    $display("irsina_qm_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // power-on reset, longer than the minimum
    rst_n = 0;
    repeat (8) @(tick);
    reset_low_cycle = cycle - 7;
    rst_n = 1;
    reset_high_cycle = cycle + 1;
    while (!online)
      @(tick);
    reset_low_cycle = -1;
    $display("online after %0d cycles of init", init_cycles.size() != 0 ? init_cycles[0] : -1);

    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "unicast":  run_unicast();
      "multicast": run_multicast();
      "limits":   run_limits();
      "evict":    run_evict();
      "handover": run_handover();
      "config":   run_config();
      "ecc":      run_ecc();
      "holdoff":  run_holdoff();
      "reset":    run_reset();
      "reserve":  run_reserve();
      "smoke":    run_smoke();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("cells delivered %0d, copies %0d, corrected %0d, error descriptors %0d, empty descriptors %0d, latency max %0d mean %0.2f",
             model.egress_cells, model.copies_seen, model.corrected_seen, model.error_descriptors, model.empty_descriptors,
             model.latency_max, model.latency_count != 0 ? real'(model.latency_sum) / model.latency_count : 0.0);
    $display("cycles %0d", cycle);
    $display("credit pulses by cycles after the cycle of the take: %p", credit_delay);
    for (int d = 0; d < 8; d++)
      if (d != 2 && credit_delay[d] != 0)
        fail($sformatf("%0d sch_credit pulses came %0d cycles after the descriptor was taken, expected 2", credit_delay[d], d));
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
