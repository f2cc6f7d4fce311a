// Multicast replication and the group table.
// A multicast descriptor reads its group, writes the payload tail's link
// entry, then takes one copy cell per member and issues one copy a cycle
// into the append pipeline. Refused copies free their copy cells at once,
// and once every result is back the payload goes to the discard engine with
// the refusal count (or with fanout 0 for a group without members). The
// configuration unit reaches the table and the auxiliary link write port
// through this unit, while it is idle.
module qm_replicate #(
  parameter int RESULT_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  output logic         init_done,

  input  logic         mc_valid,
  output logic         mc_ready,
  input  logic [7:0]   mc_group,
  input  logic [12:0]  mc_head,
  input  logic [12:0]  mc_tail,
  input  logic [7:0]   mc_cells,
  input  logic [5:0]   mc_tail_len,
  output logic         busy,
  output logic         issuing,

  input  logic         copy_cell_valid,
  output logic         copy_cell_ready,
  input  logic [12:0]  copy_cell_ptr,

  output logic         rep_app_valid,
  input  logic         app_ready,
  output logic [8:0]   rep_app_queue,
  output logic [12:0]  rep_app_cell,
  output logic [7:0]   rep_app_cells,
  output logic [12:0]  rep_app_payload,
  output logic [3:0]   rep_app_fanout,
  input  logic         app_res_valid,
  input  logic         app_res_ok,
  input  logic         app_res_kind,
  input  logic [12:0]  app_res_head,

  output logic         free_valid,
  input  logic         free_ready,
  output logic [12:0]  free_cell,

  output logic         rep_disc_valid,
  input  logic         rep_disc_ready,
  output logic [12:0]  rep_disc_head,
  output logic [12:0]  rep_disc_tail,
  output logic [3:0]   rep_disc_add,
  output logic [3:0]   rep_disc_fanout,
  output logic [7:0]   rep_disc_cells,

  output logic         aux_wr_valid,
  input  logic         aux_wr_ready,
  output logic [12:0]  aux_wr_cell,
  output logic [31:0]  aux_wr_data,
  output logic [38:0]  aux_wr_flip,

  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic         grp_write,
  input  logic [7:0]   grp_addr,
  input  logic [111:0] grp_wdata,
  output logic         grp_rvalid,
  output logic [111:0] grp_rdata,
  output logic         grp_rerror,

  input  logic         cfg_wr_valid,
  output logic         cfg_wr_ready,
  input  logic [12:0]  cfg_wr_cell,
  input  logic [31:0]  cfg_wr_data,
  input  logic [38:0]  cfg_wr_flip
);

  localparam int CW = $clog2(RESULT_DEPTH + 1);
  localparam int PW = $clog2(RESULT_DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    LOAD,
    COPY,
    DRAIN,
    DISCARD
  } state_t;

  state_t state;

  // Group table init

  logic [7:0] init_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // Table port: init, then group reads, then configuration while idle

  logic         grp_take;
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic [127:0] table_wdata;
  logic [127:0] table_rdata;
  logic [7:0]   group_q;
  logic [15:0]  write_parity;
  logic [15:0]  read_parity;

  assign grp_ready = init_done && state == IDLE;
  assign grp_take = grp_valid && grp_ready;
  assign mc_ready = init_done && state == IDLE && !grp_valid;

  // Even parity per member and for the count, spare bits zero
  always_comb begin
    write_parity = 16'd0;
    read_parity = 16'd0;
    for (int i = 0; i < 12; i++) begin
      write_parity[i] = ^grp_wdata[9*i +: 9];
      read_parity[i] = ^table_rdata[9*i +: 9];
    end
    write_parity[12] = ^grp_wdata[111:108];
    read_parity[12] = ^table_rdata[111:108];
  end

  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = group_q;
    table_wdata = {write_parity, grp_wdata};
    if (!init_done) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = init_addr;
      table_wdata = 128'd0;
    end else if (state == READ) begin
      table_ce = 1'b1;
    end else if (grp_take) begin
      table_ce = 1'b1;
      table_we = grp_write;
      table_addr = grp_addr;
    end
  end

  qm_sram_256x128 u_group_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_rvalid <= 1'b0;
    end else begin
      grp_rvalid <= grp_take && !grp_write;
    end
  end

  assign grp_rdata = table_rdata[111:0];
  assign grp_rerror = table_rdata[127:112] != read_parity;

  // Packet state

  logic [12:0]  head_q;
  logic [12:0]  tail_q;
  logic [7:0]   cells_q;
  logic [5:0]   tail_len_q;
  logic [107:0] members_q;
  logic [3:0]   count_q;
  logic [3:0]   issued;
  logic [3:0]   results;
  logic [3:0]   refused;
  logic         tail_pending;
  logic [CW-1:0] outstanding;
  logic [CW-1:0] free_count;
  logic          credit_ok;
  logic          copy_issue;
  logic          copy_result;
  logic          copy_refused;
  logic [3:0]    read_count;

  assign copy_result = app_res_valid && app_res_kind;
  assign copy_refused = copy_result && !app_res_ok;
  assign credit_ok = ({1'b0, outstanding} + {1'b0, free_count}) < (CW + 1)'(RESULT_DEPTH);
  assign read_count = (table_rdata[111:108] > 4'd12) ? 4'd12 : table_rdata[111:108];

  assign rep_app_valid = state == COPY && !tail_pending && copy_cell_valid && credit_ok;
  assign copy_issue = rep_app_valid && app_ready;
  assign copy_cell_ready = copy_issue;
  assign rep_app_queue = members_q[8:0];
  assign rep_app_cell = copy_cell_ptr;
  assign rep_app_cells = cells_q + 8'd1;
  assign rep_app_payload = head_q;
  assign rep_app_fanout = count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tail_pending <= 1'b0;
      outstanding <= '0;
      issued <= 4'd0;
      results <= 4'd0;
      refused <= 4'd0;
      count_q <= 4'd0;
    end else begin
      outstanding <= outstanding + CW'(copy_issue) - CW'(copy_result);
      if (copy_result) begin
        results <= results + 4'd1;
      end
      if (copy_refused) begin
        refused <= refused + 4'd1;
      end
      if (aux_wr_ready) begin
        tail_pending <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (mc_valid && mc_ready) begin
            state <= READ;
            tail_pending <= 1'b1;
            issued <= 4'd0;
            results <= 4'd0;
            refused <= 4'd0;
          end
        end
        READ: begin
          state <= LOAD;
        end
        LOAD: begin
          count_q <= read_count;
          if (read_count == 4'd0) begin
            state <= DRAIN;
          end else begin
            state <= COPY;
          end
        end
        COPY: begin
          if (copy_issue) begin
            issued <= issued + 4'd1;
            if (issued + 4'd1 == count_q) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (results == count_q && !tail_pending) begin
            if (count_q == 4'd0 || refused != 4'd0) begin
              state <= DISCARD;
            end else begin
              state <= IDLE;
            end
          end
        end
        DISCARD: begin
          if (rep_disc_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mc_valid && mc_ready) begin
      group_q <= mc_group;
      head_q <= mc_head;
      tail_q <= mc_tail;
      cells_q <= mc_cells;
      tail_len_q <= mc_tail_len;
    end
    if (state == LOAD) begin
      members_q <= table_rdata[107:0];
    end else if (copy_issue) begin
      members_q <= {9'd0, members_q[107:9]};
    end
  end

  assign busy = state != IDLE;
  assign issuing = state == READ || state == LOAD || state == COPY;

  // Payload tail entry first, configuration link writes while idle
  assign aux_wr_valid = tail_pending || cfg_wr_valid;
  assign aux_wr_cell = tail_pending ? tail_q : cfg_wr_cell;
  assign aux_wr_data = tail_pending ? {13'd0, 1'b0, 1'b1, tail_len_q, 11'd0} : cfg_wr_data;
  assign aux_wr_flip = tail_pending ? 39'd0 : cfg_wr_flip;
  assign cfg_wr_ready = aux_wr_ready && !tail_pending;

  // Refused copy cells

  logic [12:0]   free_entry [RESULT_DEPTH];
  logic [PW-1:0] free_wr_ptr;
  logic [PW-1:0] free_rd_ptr;
  logic          free_pop;

  assign free_valid = free_count != '0;
  assign free_cell = free_entry[free_rd_ptr];
  assign free_pop = free_valid && free_ready;

  always_ff @(posedge clk) begin
    if (copy_refused) begin
      free_entry[free_wr_ptr] <= app_res_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
      free_wr_ptr <= '0;
      free_rd_ptr <= '0;
    end else begin
      free_count <= free_count + CW'(copy_refused) - CW'(free_pop);
      if (copy_refused) begin
        free_wr_ptr <= free_wr_ptr + PW'(1);
      end
      if (free_pop) begin
        free_rd_ptr <= free_rd_ptr + PW'(1);
      end
    end
  end

  // Payload discard
  assign rep_disc_valid = state == DISCARD;
  assign rep_disc_head = head_q;
  assign rep_disc_tail = tail_q;
  assign rep_disc_add = refused;
  assign rep_disc_fanout = count_q;
  assign rep_disc_cells = cells_q;

endmodule
