Table updates around resets, and latency after pauses
=====================================================

Five faults of the frozen RTL were found from the interface and integration
rules: a take of a commit that a ring reset had dropped, a commit that stayed
pending while ingress was idle, an ``UPDATE_COUNT`` that could not tell a
taken commit from a dropped one after a compute reset, a take at A2 of a
compute reset that stayed in the tiles when a ring reset followed, and
windows that stayed one cycle over the latency limit after some pause
patterns. Each has a directed case in the top's testbench that fails on the
frozen RTL.

Causes and mends
----------------

=====  ============================================  ================================================================
Fault  Cause                                         Mend
=====  ============================================  ================================================================
1      ``mlse_ring`` clears the request register     ``update_request`` is the request register ANDed with the
       with the synchronized ring reset, so the      synchronized ring reset, so a ring reset withdraws it from A2 on,
       request stays up for one ring cycle after     and a random request never leaves the ring at power-up.
       A2 and reaches the compute domain as a
       compute reset ends there.
2      ``mlse_config`` took only when the last       The take waits only for the tiles of the complete windows from
       table had reached all sixteen tiles or no     the last take's ``W`` to ``K - 1`` (all sixteen once sixteen
       window had completed since the take. A tile   windows have completed). Every other tile loads the new table
       with no new window never loads, so with       with its next window, at or above the new ``W``.
       ingress idle the commit never completed.
3      A compute reset restarted the count, so the   ``UPDATE_COUNT`` counts every take. Only a compute reset that
       first take after it read 1, the value the     ends while ``ring_rst_n`` is low (as at power-up) clears it, and
       register already held when the last take      a report line, held 16 cycles and synchronized like the
       was the first since an earlier reset.         acknowledge, lets the ring copy the cleared value. A second
                                                     synchronizer of ``ring_rst_n`` on ``clk`` tells the compute
                                                     domain which reset that is.
4      The take loaded ``cfg_ref``, ``cfg_window``   A take needs the request in two consecutive cycles out of reset
       and the count at the A2 edge of ``rst_n``,    and loads at the second edge. The acknowledge is held 16 cycles
       where the reset is not yet seen, and only     after every take, also under a compute reset. The second edge
       the acknowledge was withheld. The tiles       can still be A2 (the synchronized reset shows from the cycle
       copied the table during the reset, and a      after it); such a take is acknowledged and counted, and applies
       ring reset then dropped the commit.           from window 0 after the reset like a take before A2.
5      A window made late by a lost bank read        A reader with a free credit also asks for its next word before
       during pauses passed its delay to every       it is due (never the first word of a window), and a bank serves
       later window once ingress ran at full rate,   that early read only in a cycle in which no due read and no first
       because egress grants results in window       forward read wants it. The full-rate grid is unchanged, and a due
       order four cycles apart and the readers       read that loses its bank later finds its word buffered.
       never read before the due time, so a lost
       read stalled both engines for good.
=====  ============================================  ================================================================

The waiver of the table crossing in the top's sign-off configuration now
states the true reason. The handshake keeps the table stable in normal
operation. After a ring reset, which withdraws the request and lets table
writes in five ring cycles later, only the clock bound of the integration
notes (three ``clk`` periods shorter than five ``ring_clk`` periods) keeps
the last possible take ahead of the first write.

Directed cases
--------------

Each case is a phase of an existing bench run, since the bench keeps twelve
runs. On the frozen RTL (bench of the sign-off command, ``--only
lock,design,bench``) each fails with its own message:

=====  ==================  ====================================================================================
Fault  Run                 Message on the frozen RTL
=====  ==================  ====================================================================================
1      ``ring_reset``      UPDATE_COUNT 1 13 ring cycles after the ring reset dropped a commit pending through
                           a clearing compute reset, expected 0
2      ``update``          UPDATE still pending 42 ring cycles after a commit with ingress idle, 5 windows
                           complete since the last take
3      ``noiseless``       UPDATE_COUNT 1 with rst_n released 6.3 ns before the ring reset's second edge says
                           the commit was dropped, but window 0 after the resets is on table B, not table A
4      ``update_pauses``   UPDATE_COUNT 1 with the compute reset's second edge 7 cycles after the commit says
                           the commit was dropped, but window 0 after the resets is on table C, not table B
5      ``pauses``          window 315 latency 89 cycles, limit 88
=====  ==================  ====================================================================================

Three existing checks held the old count rule (``compute_reset``, ``ring``
and ``update_reset``) and were changed to the new one. With the mends of
faults 1 to 4 every run but ``pauses`` passed, and with the early reads all
twelve pass (largest latency 84 in every run but the two ``stalls`` seeds, 86
and 85). Each of the three mends that
can be undone alone was undone once in a scratch copy, and its case failed
again with the message above: fault 1 without the request mask, fault 2 with
the old take condition, and fault 4 with the take loading at its first edge
and the acknowledge withheld under reset (fault 4's case then reads the
commit as dropped at the seventh cycle while the tiles hold the new table).
In the fault 3 case, six of the eleven trials end in a clearing reset and read 0 or
1, and the others keep the count, so both outcomes are seen. In the fault 4
case the commit is dropped with A2 two to eight cycles after the commit's
frame and taken from nine cycles on, and every trial's windows follow the
count.

Fault 5 in detail
-----------------

In a copy of the bench, with three idle cycles after every eleven beats and
then continuous ingress, twelve of 28 pattern lengths (1,511 to 1,522 cycles,
counted from the first beat offered) left every later window at 89 cycles,
708 windows in a row. For length 1,511 the last window of the pattern, 297,
lost its forward word 0 for three cycles to on-time reads of windows 294,
291 and 288, forward word 1 for five cycles and reverse step 2 for five
cycles. The reverse stream has no slack, so it ended at 84 + 5 cycles, and
each later window, completing four cycles after the one before, inherited
the 89.

Worst latency of a window held to the limit, each run bit-exact against the
vectors with no drop of ``in_ready`` (copy of the bench, full stream of
4,094 beats):

======================================================  =====  ===========================  ===========
Pause patterns                                          Runs   Before                       After
======================================================  =====  ===========================  ===========
3 idle cycles after 11 beats for 1,500 to 1,527 cycles  28     86 to 89, 12 over 88         84
1 to 4 idle cycles after 5 to 13 beats, cut near 700    1,656  84 to 89, 17 over 88         84 to 85
and 1,500 cycles
======================================================  =====  ===========================  ===========

The bound rests on these simulations, not on a proof, and pauses longer than
four cycles were tried only as far as the ``stalls`` and ``pauses`` runs go.
The early requests add 32 registers and one fixed-order arbiter a bank to
the read scheduler, which Yosys's generic synthesis of the scheduler alone
puts at 16,082 cells against 14,488, with the longest path 53 levels against
54. With the early reads, the ``bank_contention`` and ``update_pauses`` runs
no longer lost a due read (118 and 5 lost cycles before), so
``bank_contention`` no longer reached the older-window-first order it was
written for. It was retimed (pauses of 12, 2 and 8 cycles, 7f947cb), and a
read trace of the new run shows window 21's first reverse read losing bank 5
to window 20's third at cycle 252, window 32's first forward read granted
alone on bank 0 at cycle 297 while eleven windows younger than the oldest
window still reading, and seven later losses across the wrap of the age
order, none granted younger-first. In 534 traced pause patterns every due
forward read was of a window's first word, because the three forward
credits keep the reader ahead of its due time, so a lone due read of a later
word (as in the old run) is no longer reached from the ports.

Mutants at the top after the change (sign-off command, ``--only
lock,design,bench,mutants``): 27 of 30 over all modules and 16 of 20 in
control logic, against bars of 26 and 14. Two survivors were new and lay in
the early-read logic. One turned early reads off on bank 1. ``bank_contention``
now also runs eight pause pairs, one for each bank, that pile older windows'
due reads onto the bank of a younger window's first word, so that only that
bank's early reads hold the younger window to 88 cycles. With early reads off
on any one bank, in scratch copies of the RTL, the run then fails at 89
cycles (windows 374, 125, 325, 272, 472, 223, 423 and 174 for banks 0 to 7),
and the mutant fails it at window 125. The count in control logic is 17 of
20. The other survivor, bank 4's early arbiter with its priority prefix at
position 28 stuck at 0, cannot be caught from the ports: the prefix matters
only when reader 28 (tile 14's forward reader) asks bank 4 for an early read,
and bank 4 only ever holds that reader's first word of a window, which is
never read early. The same fault in the early arbiters of banks 3, 6 and 7,
modelled in a scratch copy, was not caught by the ``pauses``, ``stalls``,
``bank_contention`` or ``workload`` runs either, and no test was added for
it, since the mutant check does not draw it.

The tile's RTL is unchanged. Rebuilt by make from the committed files, the
tile took the same ECO as tile rebuild 2 (332 threshold swaps, 61 delay
cells), and its whole sign-off run (tile sign-off 8, recorded, with the top's
new RTL as its bench) ended SIGNOFF PASS with 27 checks: setup +1.8 ps at SS,
hold +0.016 ps at FF, 14.12 mW, mutants 28 of 30 and 17 of 20. With the early
reads the forward buffer now holds three words, and the tile mutant that
needed them (slot 0 loading every cycle, mutant 101 of this run) is caught by
``bank_contention``.

Timing of the take condition
----------------------------

The first top laid out with these changes (top Z7, ``runs/closure.rst``)
placed the mend of fault 2 on its worst path. The take condition computed the
completed windows since the last take as ``windows_complete - cfg_window``,
behind the ingress window counter's increment, then a shift and a rotation to
a tile mask:

::

    4_place.rpt   worst slack max -161.60
    Startpoint: ingress.beat_valid$_SDFF_PN0_
    Endpoint: cfg_load_pending[15]$_SDFF_PN0_      36 cells
    5_cts_paths   -176.9   35  ingress.phase[2] -> cfg_load_pending[15]

The take condition now keeps the tiles of the windows completed since the last
take as a mask register, which each completing window adds its tile to and a
take clears, so that it needs no window arithmetic. The function is the same.
Yosys's generic synthesis of ``mlse_config`` alone gives 13 levels on its
longest path against 47, and 354 cells against 500. The bench passes 12 of 12
with it, coverage is 100% of lines (562) and branches (190), and the mutant
check gives 27 of 30 and 17 of 20 with the same survivors. Top Z7 was built
before this change. Top Z8 (``runs/closure.rst``) is laid out with it: the
take condition is no longer among the worst paths at its placement (worst
-29.2 ps, a scheduler ``reader_word`` to a bank's read address) or after its
tree (worst -48.9 ps, a tile's ``res_ready`` to the egress grant), where the
take's clock gate enable from ``ingress.phase`` has +6.7 ps over 17 cells
(``5_cts_paths.txt`` of the stage).

The interface's bound on the pending bit (at most 8 ring cycles after the
take at the rated clocks) was measured in a probe copy of the bench that
timed each take against the fall of the ring's pending bit, not committed
(runs ``update``, ``update_reset``, ``update_pauses`` and ``workload`` on
b40b457's RTL): at most 25.1 ns (6.3 ring cycles) at the 4 ns ring clock,
and 33.2 ns at the 7.3 ns ring clock of ``update_reset``'s later trials.
