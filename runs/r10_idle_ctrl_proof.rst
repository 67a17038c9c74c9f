R10 idle controller mutant proved equivalent
============================================

The top's mutant draw in R09 left two survivors. This run settles the one in
the idle controller: ``sleep_req`` stuck at 1 in slice 1's asleep term
(rtl/gba_idle_ctrl.sv, line 57), which turns
``asleep <= sleep_req && keep && (asleep || sleep_ack)`` into
``asleep <= keep && (asleep || sleep_ack)``. The two differ only in awake,
where asleep is 0, and then only if sleep_ack is 1 while valid_q is 0, empty
is 1 and sleep_enable is 1. sleep_ack is 1 in awake only in the first cycle
after the controller leaves draining or asleep, and it leaves them because
valid_q was 1 or sleep_enable was 0 (a draining slice stops being empty only
by taking a beat, whose valid_q rises first). Under the rules of the
Cilacapa-GBA interface that reason still holds one edge later. sleep_ack rose
at an edge with in_ready at 0, so the beat has not transferred and the sender
still holds its valid, and CTRL never changes at two edges in a row. The
mutant is therefore equivalent, and no bench run that keeps to the interface
can tell it apart.

The run is ``make proof-idle-ctrl`` and ``make proof-idle-ctrl-case``
(flow/formal.mk) on commit 3613180, with the RTL unchanged since the freeze,
each task in its own folder under build/formal/idle_ctrl. The SBY job is
formal/gba_idle_ctrl.sby. Its harness, formal/gba_idle_ctrl_proof.sv, drives
the RTL controller and a copy with the mutation, which the make rule derives
from the RTL with sed, from the same inputs. Around them stand the RTL's reset
pipeline, the gate-enable register of the gate bank, and slice 1 as its ports
are defined in the interface, with the FIFO's room and the slice's draining
left free. The inputs obey three rules, each cited in the harness: rst_n low
at two edges or more (the Cilacapa-GBA specification, section Resets, asks for
32), a link valid held until its transfer, and no change of sleep_enable at
two edges in a row outside reset. Four assertions are proved: equal sleep_req,
state, wake and keep_closed of both copies, sleep_req at 1 whenever the
unmutated rest of the term is 1, a gate enable that is 0 exactly in asleep,
and in_ready at 0 behind a closed gate. The result holds for the controller of
every slice, since all eight are the same module with the same connections.

.. list-table::
   :header-rows: 1

   * - make target
     - task
     - engine
     - result
     - time
   * - proof-idle-ctrl
     - prove
     - abc pdr, witness in z3
     - PASS, unbounded, all four assertions proved by frame 8
     - 1 s (0.20 s in the engine)
   * - proof-idle-ctrl
     - cover
     - smtbmc z3, depth 40
     - PASS, all 6 covers reached by step 7
     - under 1 s
   * - proof-idle-ctrl-case
     - case, without the link rule
     - abc pdr with keep-going
     - FAIL, as it must: same_outputs at step 6
     - 1 s

.. code-block:: text

   prove: engine_0: Proved output 3 in frame 8.
   prove: engine_0: Proved output 2 in frame 2 (converged).
   prove: engine_0: Property proved.  Time =     0.20 sec
   prove: summary: engine_0 (abc pdr) returned PASS
   cover: reached cover statement gba_idle_ctrl_proof.ack_after_draining at gba_idle_ctrl_proof.sv:162.7-162.78 step 5
   cover: reached cover statement gba_idle_ctrl_proof.ack_after_asleep at gba_idle_ctrl_proof.sv:163.7-163.76 step 7
   PASS proof-idle-ctrl
   case: failed assertion gba_idle_ctrl_proof.same_outputs at gba_idle_ctrl_proof.sv:145.7-146.71 step 6
   case: failed assertion gba_idle_ctrl_proof.term_needs_sleep_req at gba_idle_ctrl_proof.sv:148.9-148.66 step 5
   proof-idle-ctrl fails when the link valid may fall before its transfer, as it must

The covers show that the assumptions leave the relevant states reachable:
draining to asleep, asleep kept, and sleep_ack still 1 in the first awake
cycle after draining and after asleep, once with only valid_q and once with
only sleep_enable keeping the term at 0. A proof that fails on the mutant
under the same rules cannot exist, because the two copies then behave alike.
The case instead drops the link rule. Its counterexample raises a link valid
at the edge at which the controller enters draining with IDLE_DELAY at 0 and
drops it a cycle later without a transfer. The controller returns to awake
as the slice raises sleep_ack, and at the next edge the RTL enters draining
while the mutant goes straight to asleep with keep_closed at 1.

The proof also fails without the rule on sleep_enable, and with a reset of a
single edge, after which the controller leaves reset at the edge at which the
slice takes its own and sees a stale sleep_ack. k-induction in smtbmc with z3
does not close on this harness at depth 12, since an induction step may start
the two copies in different internal states, so the unbounded result rests on
pdr. The slice itself is not part of the proof, only its port rules, which the
slice bench checks.

The other survivor, ``!own_turn`` stuck at 1 in the credit of stream 1's hop
1 (rtl/gba_merge_hop.sv, line 46), stays listed. With a one-bit credit it
changes only how many passing rows precede the own row after the hop took a
passing row alone, which the Cilacapa-GBA interface, section Row output, now
leaves free within a wait of one passing row.
