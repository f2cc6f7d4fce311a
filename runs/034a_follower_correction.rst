Trial 034a: correcting the follower's bank pointer in the cycle
===============================================================

A request that follows one on its queue by one stage reads its link bank in
stage 3 with the successor that the request ahead forms in stage 4 from the
bank's raw word. When correction changes a bit that this successor uses, the
follower read the wrong cell and stage 5 replays it with every younger
request. Case C16 of the ``latency`` run measures 17 cycles from request to
descriptor on the RTL of 9a5d3a1 (518 requests over t + 7), where the
requirements ask for 7 with correction included.

The mend that the pipeline needs is a corrected pointer in the same cycle:
the follower's read cannot wait, because each request to one queue reads
one cycle after the one ahead of it and the descriptor leaves in stage 5.
We tried two forms of it. Neither is in the RTL; both are kept as patches
against e0c74b0, outside the build and CI.

.. list-table::
   :header-rows: 1

   * - form
     - patch
     - what changes
   * - select
     - ``runs/034a_follow_select.patch``
     - The successor carried into stage 4 comes from the decoder's word. The
       bank pointer (``qm_qe_follow``) is formed from the raw word as read
       and with its select bit inverted, and the decoder's flips, a new
       output of ``qm_secded_dec``, pick one and correct the field last.
   * - syndrome
     - ``runs/034a_follow_syndrome.patch``
     - As above, but each link bank also forms its dequeue word's syndrome
       beside its macro, the queue engine selects the syndrome by bank, and
       the flips correct the pointer with one gate and an XOR.

Both forms come with ``make follow-proof``, a SAT proof with Yosys that the
follower's pointer and its valid flag equal those of the corrected successor
for every walk state, word and single-bit error. It passes on both, and
``make follow-proof-fault`` shows it failing when the cursor's flips ignore
the type bit. The bench with case C16 passes all twelve runs on the select
form (sign-off bench check, C16 at 7 cycles with none late on seeds 1 to
10). The syndrome form has the same follower logic under the same proof,
but the bench was not run on it.

Timing
------

The dequeue loop runs from a bank's read data to every bank's macro address
and dequeue compare flops. Timed at SS on the synthesized netlist, with ideal
clocks and no wires (``report_checks`` from the bank macros' outputs):

.. list-table::
   :header-rows: 1

   * - RTL
     - to the macro address, ps
     - to ``data_deq_match``, ps
   * - 9a5d3a1
     - +121.4
     - -75.5
   * - select form
     - -110.5
     - -154.2
   * - syndrome form
     - -175.7
     - -188.8

The pointer is ready about 230 ps later than with the raw word. The syndrome
takes four or five XNOR levels after the bank select, and the compare with
the columns and the select of the flips add four more gates. On the bank
side the syndrome form puts its five XNOR levels beside the macro, but the
synthesis restructured the selects after them into a longer chain.

The syndrome form was then placed (``make place``, 3 threads, on a clone of
4b8f6d2 with the patch). Its planned utilization of 53.0% stopped the
floorplan stage, whose bound is 52% + 1, and the trial raised that bound to
2 points to go on. After detailed placement the loop reads -62.4 ps on the
flow's placement estimate, where run 029 placed 9a5d3a1 at -0.05 ps::

  Startpoint: u_store.u_bank2.u_sram.u_macro
  Endpoint: u_store.u_bank3.data_deq_match[6]$_DFF_P_
  ...   XNOR2x2 x5 (bank 2's syndrome), AO22x2, OR3x1, ...  OR5x1, AO21x2
  -62.35 slack (VIOLATED)

Run 029 went from -0.05 ps placed to -78.3 ps after the clock tree on the
same loop, and reached +6.1 ps only after both ECO passes (run 033), so a
loop 62 ps worse at placement has no room left in this floorplan.

What was not done
-----------------

- Neither form was taken past placement, and the select form was not placed.
- With the select form, no run of the bench replays a request on seed 1, so
  case C13 no longer reaches the state that it was written for, and the
  replay path would have no test left.
- Other ways to keep t + 7, such as one cycle less elsewhere in the
  pipeline or a late-read mode for the follower, change more than the
  dequeue stage and were not tried.
