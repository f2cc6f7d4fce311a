// Packet reader peer: takes egress descriptors and releases their cells
package qm_tb_reader_pkg;

  import qm_ref_model_pkg::*;

  class qm_tb_reader;

    bit [12:0] pending_cell [$];
    bit [3:0]  pending_fanout [$];
    longint    pending_due [$];

    // knobs
    int        ready_percent = 100;
    int        delay_min = 1;
    int        delay_max = 16;
    int        stall_percent = 0;
    int        stall_min = 50;
    int        stall_max = 400;
    int        release_percent = 100;

    int        stall_left = 0;

    bit        desc_ready;
    bit        rel_valid;
    bit [12:0] rel_ptr;
    bit [3:0]  rel_fanout;
    int        rel_index;

    function void drop();
      pending_cell.delete();
      pending_fanout.delete();
      pending_due.delete();
      desc_ready = 0;
      rel_valid = 0;
      stall_left = 0;
    endfunction

    function bit idle();
      return pending_cell.size() == 0 && !rel_valid;
    endfunction

    function void schedule(bit [12:0] ptr, int fanout, int delay);
      pending_cell.push_back(ptr);
      pending_fanout.push_back(4'(fanout));
      pending_due.push_back(cycle + delay);
    endfunction

    function void taken(bit [12:0] ptr, int fanout);
      schedule(ptr, fanout, urange(delay_min, delay_max));
    endfunction

    function void released();
      model.release_cell(rel_ptr, rel_fanout);
      pending_cell.delete(rel_index);
      pending_fanout.delete(rel_index);
      pending_due.delete(rel_index);
      rel_valid = 0;
    endfunction

    function void drive(bit online);
      int start;
      int n;
      int i;
      if (!online) begin
        desc_ready = 0;
        rel_valid = 0;
        return;
      end
      if (stall_left > 0) begin
        stall_left--;
        desc_ready = 0;
      end else if (stall_percent > 0 && chance(stall_percent)) begin
        stall_left = urange(stall_min, stall_max);
        desc_ready = 0;
      end else begin
        desc_ready = chance(ready_percent);
      end
      if (rel_valid)
        return;
      n = pending_cell.size();
      if (n == 0 || !chance(release_percent))
        return;
      // a random due entry, so releases of one payload cell come in any order
      start = urange(0, n - 1);
      for (int k = 0; k < n && k < 16; k++) begin
        i = (start + k) % n;
        if (pending_due[i] <= cycle) begin
          rel_valid = 1;
          rel_ptr = pending_cell[i];
          rel_fanout = pending_fanout[i];
          rel_index = i;
          return;
        end
      end
    endfunction

  endclass

endpackage
