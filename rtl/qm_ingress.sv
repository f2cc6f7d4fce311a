// Ingress: link writes, descriptor decode and dispatch, refused unicast packets.
// Link writes pass a two-entry buffer to the cell store. Descriptors pass a
// register with a skid entry and leave it strictly in order, each only after
// every link write that arrived before it has been accepted by the store.
// Refused unicast packets wait in a small FIFO for the discard engine, which
// also takes the discards of the replication unit.
module qm_ingress #(
  parameter int RESULT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        online,

  input  logic        ing_link_valid,
  input  logic [12:0] ing_link_cell,
  input  logic [12:0] ing_link_next,
  input  logic [5:0]  ing_link_len,
  output logic        ing_link_ready,
  input  logic        ing_desc_valid,
  input  logic [63:0] ing_desc_data,
  output logic        ing_desc_ready,

  output logic        ing_wr_valid,
  input  logic        ing_wr_ready,
  output logic [12:0] ing_wr_cell,
  output logic [31:0] ing_wr_data,

  output logic        app_valid,
  input  logic        app_ready,
  output logic        app_kind,
  output logic [8:0]  app_queue,
  output logic [12:0] app_head,
  output logic [12:0] app_tail,
  output logic [7:0]  app_cells,
  output logic [5:0]  app_tail_len,
  output logic [12:0] app_payload,
  output logic [3:0]  app_fanout,
  input  logic        app_res_valid,
  input  logic        app_res_ok,
  input  logic        app_res_kind,
  input  logic [12:0] app_res_head,
  input  logic [12:0] app_res_tail,

  input  logic        rep_app_valid,
  output logic        rep_app_ready,
  input  logic [8:0]  rep_app_queue,
  input  logic [12:0] rep_app_cell,
  input  logic [7:0]  rep_app_cells,
  input  logic [12:0] rep_app_payload,
  input  logic [3:0]  rep_app_fanout,

  output logic        mc_valid,
  input  logic        mc_ready,
  output logic [7:0]  mc_group,
  output logic [12:0] mc_head,
  output logic [12:0] mc_tail,
  output logic [7:0]  mc_cells,
  output logic [5:0]  mc_tail_len,
  input  logic        rep_busy,
  input  logic        rep_issuing,

  output logic        cfg_req_valid,
  input  logic        cfg_req_ready,
  output logic [63:0] cfg_req_data,
  input  logic        cfg_busy,

  output logic        disc_valid,
  input  logic        disc_ready,
  output logic [12:0] disc_head,
  output logic [12:0] disc_tail,
  output logic [3:0]  disc_add,
  output logic [3:0]  disc_fanout,
  output logic [7:0]  disc_cells,
  input  logic        rep_disc_valid,
  output logic        rep_disc_ready,
  input  logic [12:0] rep_disc_head,
  input  logic [12:0] rep_disc_tail,
  input  logic [3:0]  rep_disc_add,
  input  logic [3:0]  rep_disc_fanout,
  input  logic [7:0]  rep_disc_cells,
  input  logic        disc_hold,

  output logic        cnt_malformed
);

  localparam int CW = $clog2(RESULT_DEPTH + 1);
  localparam int PW = $clog2(RESULT_DEPTH);

  // Link write buffer

  logic [31:0] link_entry [2];
  logic [1:0]  link_count;
  logic [1:0]  link_count_next;
  logic        link_wr_ptr;
  logic        link_rd_ptr;
  logic        link_ready_q;
  logic        link_push;
  logic        link_pop;

  assign link_push = ing_link_valid & link_ready_q;
  assign link_pop = ing_wr_valid & ing_wr_ready;
  assign link_count_next = link_count + {1'b0, link_push} - {1'b0, link_pop};

  always_ff @(posedge clk) begin
    if (link_push) begin
      link_entry[link_wr_ptr] <= {ing_link_len, ing_link_next, ing_link_cell};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_count <= 2'd0;
      link_wr_ptr <= 1'b0;
      link_rd_ptr <= 1'b0;
      link_ready_q <= 1'b0;
    end else begin
      link_count <= link_count_next;
      link_ready_q <= online & (link_count_next != 2'd2);
      if (link_push) begin
        link_wr_ptr <= ~link_wr_ptr;
      end
      if (link_pop) begin
        link_rd_ptr <= ~link_rd_ptr;
      end
    end
  end

  // Data cell entry that is not the last of its packet
  assign ing_wr_valid = link_count != 2'd0;
  assign ing_wr_cell = link_entry[link_rd_ptr][12:0];
  assign ing_wr_data = {link_entry[link_rd_ptr][25:13], 1'b0, 1'b0, link_entry[link_rd_ptr][31:26], 11'd0};
  assign ing_link_ready = link_ready_q;

  // Descriptor register and skid entry

  logic [63:0] main_data;
  logic        main_valid;
  logic [1:0]  main_wait;
  logic [63:0] skid_data;
  logic        skid_valid;
  logic [1:0]  skid_wait;
  logic        desc_ready_q;
  logic        desc_push;
  logic        desc_pop;
  logic        main_valid_next;
  logic        skid_valid_next;
  logic [63:0] main_data_next;
  logic [1:0]  main_kind_next;
  logic [1:0]  skid_kind_next;
  logic        push_to_main;

  assign desc_push = ing_desc_valid & desc_ready_q;
  assign push_to_main = !main_valid || desc_pop;

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    main_data_next = main_data;
    if (desc_pop) begin
      main_valid_next = skid_valid;
      main_data_next = skid_data;
      skid_valid_next = 1'b0;
    end
    if (desc_push) begin
      if (push_to_main && !skid_valid) begin
        main_valid_next = 1'b1;
        main_data_next = ing_desc_data;
      end else begin
        skid_valid_next = 1'b1;
      end
    end
  end

  assign main_kind_next = main_data_next[63:62];
  assign skid_kind_next = ing_desc_data[63:62];

  // Hold-off: multicast and configuration descriptors each take the
  // port alone, so the pin is not ready while one is buffered or running.
  logic hold_kind;
  logic mc_start;
  logic cfg_start;

  assign mc_start = mc_valid & mc_ready;
  assign cfg_start = cfg_req_valid & cfg_req_ready;
  assign hold_kind = (main_valid_next && (main_kind_next == 2'd1 || main_kind_next == 2'd2))
                  || (skid_valid_next && (skid_valid ? (skid_data[63:62] == 2'd1 || skid_data[63:62] == 2'd2)
                                                     : (skid_kind_next == 2'd1 || skid_kind_next == 2'd2)))
                  || mc_start || cfg_start || rep_issuing || cfg_busy;

  logic [1:0] main_wait_dec;
  logic [1:0] skid_wait_dec;

  assign main_wait_dec = (link_pop && main_wait != 2'd0) ? main_wait - 2'd1 : main_wait;
  assign skid_wait_dec = (link_pop && skid_wait != 2'd0) ? skid_wait - 2'd1 : skid_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      main_wait <= 2'd0;
      skid_wait <= 2'd0;
      desc_ready_q <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      desc_ready_q <= online & ~disc_hold & ~skid_valid_next & ~hold_kind;
      main_wait <= main_wait_dec;
      skid_wait <= skid_wait_dec;
      if (desc_pop) begin
        main_wait <= skid_wait_dec;
      end
      if (desc_push) begin
        if (push_to_main && !skid_valid) begin
          main_wait <= link_count_next;
        end else begin
          skid_wait <= link_count_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    main_data <= main_data_next;
    if (desc_push && !(push_to_main && !skid_valid)) begin
      skid_data <= ing_desc_data;
    end
  end

  assign ing_desc_ready = desc_ready_q;

  // Decode

  logic [1:0] kind;
  logic [7:0] cells;
  logic       malformed;
  logic       is_unicast;
  logic       is_multicast;
  logic       is_config;
  logic       base_go;

  assign kind = main_data[63:62];
  assign cells = main_data[26:19];
  assign malformed = (kind == 2'd3)
                  || (kind != 2'd2 && cells == 8'd0)
                  || (kind == 2'd1 && cells == 8'd255);
  assign is_unicast = kind == 2'd0 && !malformed;
  assign is_multicast = kind == 2'd1 && !malformed;
  assign is_config = kind == 2'd2;

  // Every descriptor waits for its link writes and for the configuration
  // or replication ahead of it
  assign base_go = main_valid && main_wait == 2'd0 && !cfg_busy && !rep_issuing;

  // Unicast appends in flight

  logic [CW-1:0] inflight;
  logic [CW-1:0] refuse_count;
  logic          credit_ok;
  logic          uc_valid;
  logic          uc_issue;
  logic          uc_result;
  logic          uc_refused;
  logic          append_ready_q;

  assign credit_ok = ({1'b0, inflight} + {1'b0, refuse_count}) < (CW + 1)'(RESULT_DEPTH);
  assign uc_valid = base_go && is_unicast && credit_ok;
  assign uc_issue = uc_valid && append_ready_q && !rep_app_valid;
  assign uc_result = app_res_valid && !app_res_kind;
  assign uc_refused = uc_result && !app_res_ok;

  // Results carry no cell count, so the counts of appends in flight are kept
  // here in issue order for the discard engine's backlog
  logic [7:0]    pending_cells [RESULT_DEPTH];
  logic [PW-1:0] pending_wr_ptr;
  logic [PW-1:0] pending_rd_ptr;

  always_ff @(posedge clk) begin
    if (uc_issue) begin
      pending_cells[pending_wr_ptr] <= cells;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= '0;
      pending_wr_ptr <= '0;
      pending_rd_ptr <= '0;
    end else begin
      inflight <= inflight + CW'(uc_issue) - CW'(uc_result);
      if (uc_issue) begin
        pending_wr_ptr <= pending_wr_ptr + PW'(1);
      end
      if (uc_result) begin
        pending_rd_ptr <= pending_rd_ptr + PW'(1);
      end
    end
  end

  assign mc_valid = base_go && is_multicast && !rep_busy;
  assign cfg_req_valid = base_go && is_config && !rep_busy && inflight == '0;
  assign cnt_malformed = base_go && malformed;

  assign desc_pop = uc_issue || mc_start || cfg_start || cnt_malformed;

  assign mc_group = main_data[61:54];
  assign mc_head = main_data[52:40];
  assign mc_tail = main_data[39:27];
  assign mc_cells = main_data[26:19];
  assign mc_tail_len = main_data[18:13];
  assign cfg_req_data = main_data;

  // Append buffer, shared with replication. Two entries with a registered
  // ready keep the engine's ready, which comes late from its cache lookup,
  // away from the descriptor and copy-cell logic.

  logic [49:0] append_entry [2];
  logic [49:0] append_in;
  logic [49:0] append_out;
  logic [1:0]  append_count;
  logic [1:0]  append_count_next;
  logic        append_wr_ptr;
  logic        append_rd_ptr;
  logic        append_push;
  logic        append_pop;

  assign append_in = rep_app_valid
                   ? {1'b1, rep_app_queue, rep_app_cell, rep_app_payload, rep_app_cells, 2'd0, rep_app_fanout}
                   : {1'b0, main_data[61:53], main_data[52:40], main_data[39:27], main_data[26:19], main_data[18:13]};
  assign append_push = (rep_app_valid || uc_valid) && append_ready_q;
  assign append_pop = app_valid && app_ready;
  assign append_count_next = append_count + {1'b0, append_push} - {1'b0, append_pop};

  always_ff @(posedge clk) begin
    if (append_push) begin
      append_entry[append_wr_ptr] <= append_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_count <= 2'd0;
      append_wr_ptr <= 1'b0;
      append_rd_ptr <= 1'b0;
      append_ready_q <= 1'b0;
    end else begin
      append_count <= append_count_next;
      append_ready_q <= append_count_next != 2'd2;
      if (append_push) begin
        append_wr_ptr <= ~append_wr_ptr;
      end
      if (append_pop) begin
        append_rd_ptr <= ~append_rd_ptr;
      end
    end
  end

  // A copy keeps its payload head where a unicast packet keeps its tail
  assign append_out = append_entry[append_rd_ptr];
  assign app_valid = append_count != 2'd0;
  assign app_kind = append_out[49];
  assign app_queue = append_out[48:40];
  assign app_head = append_out[39:27];
  assign app_tail = append_out[49] ? append_out[39:27] : append_out[26:14];
  assign app_cells = append_out[13:6];
  assign app_tail_len = append_out[49] ? 6'd0 : append_out[5:0];
  assign app_payload = append_out[49] ? append_out[26:14] : 13'd0;
  assign app_fanout = append_out[49] ? append_out[3:0] : 4'd0;
  assign rep_app_ready = append_ready_q;

  // Refused packets

  logic [33:0]   refuse_entry [RESULT_DEPTH];
  logic [PW-1:0] refuse_wr_ptr;
  logic [PW-1:0] refuse_rd_ptr;
  logic          refuse_pop;

  assign refuse_pop = disc_ready && !rep_disc_valid && refuse_count != '0;

  always_ff @(posedge clk) begin
    if (uc_refused) begin
      refuse_entry[refuse_wr_ptr] <= {pending_cells[pending_rd_ptr], app_res_tail, app_res_head};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refuse_count <= '0;
      refuse_wr_ptr <= '0;
      refuse_rd_ptr <= '0;
    end else begin
      refuse_count <= refuse_count + CW'(uc_refused) - CW'(refuse_pop);
      if (uc_refused) begin
        refuse_wr_ptr <= refuse_wr_ptr + PW'(1);
      end
      if (refuse_pop) begin
        refuse_rd_ptr <= refuse_rd_ptr + PW'(1);
      end
    end
  end

  // Discard port, replication first
  assign rep_disc_ready = disc_ready;
  assign disc_valid = rep_disc_valid || refuse_count != '0;
  assign disc_head = rep_disc_valid ? rep_disc_head : refuse_entry[refuse_rd_ptr][12:0];
  assign disc_tail = rep_disc_valid ? rep_disc_tail : refuse_entry[refuse_rd_ptr][25:13];
  assign disc_add = rep_disc_valid ? rep_disc_add : 4'd0;
  assign disc_fanout = rep_disc_valid ? rep_disc_fanout : 4'd0;
  assign disc_cells = rep_disc_valid ? rep_disc_cells : refuse_entry[refuse_rd_ptr][33:26];

endmodule
