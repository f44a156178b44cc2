Run release-6: the top with the partitions' edge strip, from synthesis
======================================================================

Run release-6 builds the top of commit 41a0887, whose floorplan keeps the
eight rows along the partitions' top edge clear of the placer (commit
b6d28c3, judged at global route in trial edge-8 of run release-5), from
synthesis, in a build folder whose partition build is run release-4's: the
partition's stage stamps held, so its stages did not run again. The RTL and
every other part of the flow are those of run release-4. The top's stages
run on 10 threads, as the settings pin them.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - top synthesis, floorplan, grid
     - 24 s, 2 s, 4 s
     - the floorplan with the edge strip
   * - top placement, clock tree
     - 205 s, 265 s
     - after the tree, on placement estimates: setup +0.054 ns at ss, hold
       +0.052 ns at ff, the same as trial edge-8
   * - top route
     - 37 min (run release-4: 81 min)
     - global route: no overflow, 3,059,197 um of wire; 124 signal nets held
       through the repair (release-4: 182). Repair: 1,984 cells resized,
       588 buffers for slew, 338 hold buffers. Detailed router: 25,876
       markers at iteration 0, none at iteration 11 (release-4: 28,455, none
       at iteration 14); antenna rounds 975, 33 and 3 diodes
   * - top ECO, first round, first attempt
     - stopped after about 1 min
     - the legalization of the clock buffer copies stopped on the padding
       check (DPL-0033): the route stage's antenna rounds had put diodes
       against two ``conb_1`` cells, ``u_buffer.u_bank0_col3.u_macro_73``
       and ``u_buffer.u_bank1_col2.u_macro_86``, and a third tie cell,
       ``u_regs.level_chain[222]_tie_35``, was listed as well. Commit
       4cb4407 legalizes such tie cells again before the round's own cells
   * - top ECO, first round (commit 4cb4407)
     - 6.4 min (release-4: 18 min)
     - as routed, extracted: setup -0.325 ns at ss (TNS -1.524 ns), hold
       -0.002 ns at ff. 110 detoured nets with 152 mm of wire routed again
       (release-4: 174 nets, 230 mm); 3 tie cells legalized again; 2 clock
       buffers copied, 6 clock nets split; 12 diodes; router to no marker,
       no antenna net. Extracted: setup -0.162 ns at ss (TNS -0.572 ns),
       hold +0.040 ns at ff; 478 pins over the slew limit at ss (release-4:
       682); 45 nets still detoured, with 49 mm of wire (release-4: 101
       nets, 149 mm)
   * - top ECO, second round
     - running at the time of this record
     - 110 signal nets buffered for routed slew (release-4: 167); clock
       balance +196/-13 stages, predicted spread 0.326 ns; repair on
       estimates: setup +0.078 ns at ss, hold +0.051 ns at ff; 448 buffers
       added (22 for hold), 312 cells resized, 13 buffers removed; 3,213
       nets routed again (release-4: 3,545). The first session's router
       stopped on a pin without an access point
       (``u_regs.g_level[3].branch_b[13]_reg/RESET_B``, net ``net21641``),
       and the round started again in a new session at about 23:07 UTC with
       that net routed again. That router: 6,630 markers after iteration 1
       (23:12), 1,988 after iteration 5, 725 after 9, 276 after 11, 73
       after 14 and 64 after 16 (23:40), each iteration 1 to 3 minutes; 130
       after iteration 17, at 23:40 UTC (release-4: 11,866 after iteration
       1, 971 after 14, 271 after 22 and 23)

What was not run
----------------

At the time of this record the second ECO round was routing, and the
third and fourth rounds, the finish stage, the top's abstract and every
sign-off run of this layout had not run. runs/signoff.csv is unchanged, so
it holds run release-3's figures. The session's stop ends the run; its
build folder keeps the route stage's database, from which ``make`` can go on
while the stage stamps hold.

The build folder survived the stop, and the run went on from the second
ECO round in the next session: runs/2026-12-28-release-6b.rst.
