// Coverage probe for cases C17 and C18, bound into every link bank
package qm_tb_forward_probe_pkg;

  int    from_queue [int];
  int    from_retry [int];
  string group_of [int];
  int    expect_of [int];

endpackage

module qm_tb_forward_probe #(
  parameter logic [1:0] BANK = 2'd0
) (
  input logic        clk,
  input logic        deq_hit,
  input logic [10:0] data_deq_addr,
  input logic        data_deq_retry,
  input logic        deq_forwarded
);
  import qm_ref_model_pkg::*;
  import qm_tb_forward_probe_pkg::*;

  // dequeue reads of the trial's target cell that the bank forwarded
  always @(posedge clk) begin
    if (probe_target >= 0 && !group_of.exists(probe_trial)) begin
      group_of[probe_trial] = probe_group;
      expect_of[probe_trial] = probe_expect;
      from_queue[probe_trial] = 0;
      from_retry[probe_trial] = 0;
    end
    if (probe_target >= 0 && deq_hit && deq_forwarded && {data_deq_addr, BANK} == 13'(probe_target)) begin
      if (data_deq_retry)
        from_retry[probe_trial]++;
      else
        from_queue[probe_trial]++;
    end
  end

  // One instance reports for all four banks.
  final begin
    string groups [$];
    int    trials [string];
    int    retry_trials [string];
    int    queue_trials [string];
    int    missed [string];
    if (BANK == 2'd0) begin
      foreach (group_of[t]) begin
        if (!trials.exists(group_of[t])) begin
          groups.push_back(group_of[t]);
          trials[group_of[t]] = 0;
          retry_trials[group_of[t]] = 0;
          queue_trials[group_of[t]] = 0;
          missed[group_of[t]] = 0;
        end
        trials[group_of[t]]++;
        retry_trials[group_of[t]] += from_retry[t] != 0;
        queue_trials[group_of[t]] += from_queue[t] != 0;
        if ((expect_of[t] == 1 && from_queue[t] == 0) || (expect_of[t] == 2 && from_retry[t] == 0))
          missed[group_of[t]]++;
      end
      foreach (groups[i]) begin
        $display("forward probe, case %0s: %0d trials with a forwarded read of the rewritten cell, %0d from the retry register, %0d from the write queue",
                 groups[i], trials[groups[i]], retry_trials[groups[i]], queue_trials[groups[i]]);
        if (missed[groups[i]] != 0)
          $error("forward probe, case %0s: %0d trials without a read forwarded from the expected place", groups[i],
                 missed[groups[i]]);
      end
      if ($test$plusargs("test=latency")) begin
        if (!retry_trials.exists("C18, retry register") || retry_trials["C18, retry register"] == 0)
          $error("forward probe: case C18 forwarded no read of its rewritten cell from the retry register");
        if (!queue_trials.exists("C18, write queue") || queue_trials["C18, write queue"] == 0)
          $error("forward probe: case C18 forwarded no read of its rewritten cell from the write queue");
      end
    end
  end

endmodule

bind qm_cs_link_bank qm_tb_forward_probe #(.BANK(BANK)) u_forward_probe (
  .clk            (clk),
  .deq_hit        (deq_hit),
  .data_deq_addr  (data_deq_addr),
  .data_deq_retry (data_deq_retry),
  .deq_forwarded  (deq_forwarded)
);
