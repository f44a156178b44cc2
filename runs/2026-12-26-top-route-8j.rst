The ECO stage in three rounds: trials top-route-8j, release-1-eco3 and release-1-eco3b
=====================================================================================

These trials ran the ECO stage of commits 2deb014 and 5b24daa on routed
databases of earlier runs, in copies of the working tree on build folders of
their own, with make kept off the stages before the ECO stage (``-o``). The
top's stages ran on 10 threads, two or three trials side by side, so their
stage times are longer than alone. The machine that held their build folders
and logs was replaced before the trials were written up: the figures below
are those read from the logs and reports while the trials ran, and nothing
of them could be read again. Trial release-1-eco3b's result was never read.

Why run top-route-8h missed hold
--------------------------------

Run top-route-8h (runs/2026-12-26-top-route-8f.rst) missed hold by
0.067 ns at ff behind leaves 83 and 84 of the top's register tree. Reading
its databases and reports gave the cause:

- The second round routed again the detoured clock net
  ``clknet_4_11__leaf_clock_top_branch_regs`` (a box of 553 um, 1,351 um of
  wire), which drives those leaves.
- The clock balance reads the clock arrivals before it routes anything
  again. With that net on its placement estimate, it read leaves 83 and 84
  at 4.62 ns instead of about 5.08 ns (0.46 ns early) and gave them two
  padding stages.
- The router laid the net long again, so the leaves arrived 0.47 ns late
  (top registers latest at 5.423 ns), and the register-to-register paths
  out of the neighbouring leaves missed hold at ff.

The worst slew pin of run top-route-8h (0.90 ns, ``net24462``, driven by
``place24463``, a ``buf_4``, to ``u_event1/cfg_wdata[6]``) came from the
same round: it routed that net again as a neighbour of the changed nets,
and its wire went from 0.35 ns of slew in the first round's result to
0.90 ns; the repair did not change it.

Commit 2deb014 changed the ECO stage accordingly:

- Rounds that balance or repair keep detoured clock nets on their routed
  wires, so that the balance reads their arrivals as routed (summary line
  ``detoured_clock_nets_kept``).
- A third round (``make eco-top`` now ends at ``5_4_eco_hold``) repairs
  hold alone on the second round's extracted result and buffers the signal
  nets whose routed slew misses, with no balance and no sizing, so that few
  nets are routed again.

Trial top-route-8j
------------------

Trial top-route-8j ran rounds 2 and 3 of commit 2deb014 on run
top-route-8h's first-round result.

- Second round (118 minutes, beside two other trials): 23 detoured nets
  routed again and 2 detoured clock nets kept; 46 signal nets buffered for
  routed slew; the balance added 171 stages and removed 61, predicted
  spread 0.402 ns; it read leaves 83 and 84 at 5.083 and 5.087 ns and
  removed one stage there instead of adding two. Repair added 341 cells
  (10 hold buffers) and resized 348; 9,739 nets routed again. The detailed
  router started from 12,328 markers and reached none at its 45th
  iteration, antenna rounds included (56 diodes, one net left over the
  ratio).
- Extracted second-round result: setup +0.129 ns at ss, hold +0.054 ns at
  ff and +0.369 ns at ss. Eight pins over the slew limit at ss, worst
  0.60 ns at ``place23170/A``.
- The third round had started (three signal nets listed for routed slew)
  when the machine was replaced. Its result, the finish stage and the checks
  were not seen, and the trial was not judged by the sign-off command.

Against run top-route-8h, keeping the detoured clock nets took the hold
miss at ff away (+0.054 ns from -0.067 ns) and kept setup met
(+0.129 ns from +0.093 ns) on the second round's extracted result.

Trial release-1-eco3: release-1's route through the three rounds
----------------------------------------------------------------

Trial release-1-eco3 took a copy of release-1's build folder
(runs/2026-12-26-release-1.rst) through the ECO stage of commit 2deb014.

- First round: the detailed router fell to 666 markers by its tenth
  iteration and stayed there to its end iteration (64): 509 shorts and 155
  metal spacing, 327 of them on met1, in the middle of band A (x = 1,100 to
  1,300 um, y = 500 to 900 um). The round saved its result anyway, with
  ``drc_markers 666`` in its summary; its setup read after the clock buffer
  copies was -0.305 ns at ss.
- The second round was stopped, since a round on a database with markers
  left gives no verdict.

A router that stops improving is not the same as one that runs out of
iterations: the markers did not move for 54 iterations. A trial on the
first round's result destroyed the wires of the 322 signal nets named in
those markers and called the detailed router again on their guides, on 4
threads: 4,401 markers after its first iteration, then fewer each
iteration to 38 and none, in 1,324 s.

Commit 5b24daa makes that the ECO stage's step: after each detailed route
(the main one and each antenna round), up to three passes destroy the
wires of the signal nets (not clock, not fixed) named in the markers left,
and route again; a round with markers after the third pass stops with an
error instead of saving its result.

Trial release-1-eco3b
---------------------

Trial release-1-eco3b started release-1's routed database through the
three rounds and the finish stage at commit 5b24daa. The machine was
replaced before its first round had ended; nothing of it was read.

What went unchecked
-------------------

- No trial here was judged by the sign-off command, and no flat timing or
  clock figures report was read on any of them.
- The third round was never seen to finish, and the marker passes never
  ran inside the ECO stage on a database with markers; the first run that
  exercises both is the clean run of commit 5b24daa that follows these
  trials.
