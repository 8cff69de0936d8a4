Interface
=========

This chapter specifies what is seen at the ports and registers of ``mlse_top``
and, for the tile, at the ports of ``mlse_tile``. It is complete enough to
verify the block from. The detector rules in `Detection`_ are exact, and the
reference model follows them bit for bit.

Top ports
---------

All data ports are registered at the port, on the clock named in the table,
except that ``in_ready`` and ``out_valid`` are each their port register ANDed
with the synchronized compute reset, whose register is at the middle of the
strip.

===================  =====  =====  ============  ===================================================
Port                 Dir    Width  Clock         Function
===================  =====  =====  ============  ===================================================
``clk``              in     1                    compute clock
``rst_n``            in     1                    compute reset, active low, asynchronous assertion
``in_valid``         in     1      ``clk``       ingress beat valid
``in_ready``         out    1      ``clk``       ingress beat accepted when high with ``in_valid``
``in_data``          in     96     ``clk``       twelve 8-bit samples, sample 0 in bits 7:0
``out_valid``        out    1      ``clk``       egress beat valid, no back-pressure
``out_data``         out    60     ``clk``       twelve symbols, symbol 0 in bits 4:0
``ring_clk``         in     1                    configuration ring clock
``ring_rst_n``       in     1                    ring reset, active low, asynchronous assertion
``ring_in_valid``    in     1      ``ring_clk``  ring frame valid from the previous block
``ring_in_data``     in     32     ``ring_clk``  ring frame from the previous block
``ring_out_valid``   out    1      ``ring_clk``  ring frame valid to the next block
``ring_out_data``    out    32     ``ring_clk``  ring frame to the next block
``scan_en``          in     1                    scan shift enable
``scan_in``          in     206                  scan chain inputs
``scan_out``         out    206                  scan chain outputs
===================  =====  =====  ============  ===================================================

Scan chain ``12t + c`` (0 to 191) is chain ``c`` of tile ``t``. Chains 192 to
204 hold the top's own compute registers and chain 205 the ring-domain
registers. In the RTL the scan outputs are driven low, and the chains are
stitched after synthesis. ``scan_out`` is defined only while ``scan_en`` is
high, at the shift clock of 10 ns. In functional operation it shows the last
flop of each chain and must not be sampled, so the functional constraints do
not time it. ``scan_in`` is read only while ``scan_en`` is high, at the same
shift clock. The top's own chains 192 to 204 start up to about 600 um from
their inputs at the southwest corner, so the functional constraints do not
time setup from those inputs either; hold from them is timed in both modes.

Samples, words and windows
--------------------------

Samples are unsigned 8-bit numbers. The ingress beat accepted ``b`` beats after
a compute reset carries samples ``12b`` to ``12b + 11``, sample ``12b + i`` in
bits ``8i + 7`` to ``8i`` of ``in_data``. A beat is accepted at a rising edge of
``clk`` at which ``in_valid`` and ``in_ready`` are both high. ``in_valid`` may
fall and ``in_data`` may change while ``in_ready`` is low.

Window ``k`` (``k`` = 0, 1, 2, ...) covers samples ``48k`` to ``48k + 63`` and
produces symbols ``48k + 8`` to ``48k + 55``. Window ``k`` is complete when the
beat carrying sample ``48k + 63`` (beat ``4k + 5``) has been accepted. Samples 0
to 7 after a compute reset are warm-up only. A window that is not complete
produces nothing.

Egress carries the symbols of the complete windows in order, four beats a
window. Beat ``4k + b`` of the egress stream (``b`` = 0 to 3) carries symbols
``48k + 8 + 12b`` to ``48k + 19 + 12b``, symbol ``i`` of the beat in bits
``5i + 4`` to ``5i`` of ``out_data``. Each symbol holds its decision in bits 1:0
and its reliability in bits 4:2. ``out_valid`` marks each beat, and the beats of
one window are always on consecutive cycles.

Detection
---------

Each window is detected by a forward and a backward engine with the same
rules. The reference table holds sixteen 8-bit levels ``REF[i]``. Level
``REF[4p + c]`` is the expected sample for current symbol ``c`` after previous
symbol ``p``. Symbols are 0 to 3, in level order.

Engine step
~~~~~~~~~~~

An engine has four states and, for each state ``s``, a 9-bit path metric
``PM[s]`` and a row of 48 entries, one for each output position ``j`` = 8 to
55, each a 2-bit decision and a 3-bit reliability. At the start of a window
every path metric is 0. One step takes one sample ``y`` and a write position
``w`` (or none) and computes, for every new state ``c``:

#. Branch metrics: ``BM[p][c] = min(|y - L(p, c)|, 127)`` for each old state
   ``p``. The forward engine uses ``L(p, c) = REF[4p + c]`` and the backward
   engine the transposed table ``L(p, c) = REF[4c + p]``.
#. Candidates: ``X[p] = (PM[p] + BM[p][c]) mod 512``.
#. Order: ``a`` is less than ``b`` when ``(a - b) mod 512`` is 256 or more.
   The winner ``p*`` is the lowest index among the least candidates. The
   competitor ``q*`` is the lowest index among the least of the other three.
#. Difference: ``D = (X[q*] - X[p*]) mod 512`` and scaled ``S = min(D div 8, 7)``.
#. New metric: ``PM'[c] = X[p*]``.
#. New row: for each position ``j`` other than ``w``, the entry is the one of
   row ``p*``, with its reliability replaced by ``min(reliability, S)`` where
   the decision of row ``q*`` at ``j`` differs. At ``w`` the entry is decision
   ``c`` with reliability 7.

All states are updated from the old metrics and rows at once. Because every
state can follow every state, metrics of one step never spread by more than
127 and candidates by no more than 254, so the modulo order equals the order
of the true sums. Entries that have not yet been written in a window may hold
any value. They are always written before they reach the final row.

Forward and backward engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Window samples are numbered ``i`` = 0 to 63 (sample ``48k + i``). The forward
engine takes samples 0 to 63 in ascending order. At sample ``i`` its write
position is ``i`` when ``8 <= i <= 55``, otherwise none. Its new state is the
symbol at ``i``.

The backward engine takes samples 63 down to 0. Its new state after sample
``i`` is the symbol at ``i - 1``, so its write position at sample ``i`` is
``i - 1`` when ``9 <= i <= 56``, otherwise none.

Fusion
~~~~~~

After 64 steps each engine takes the row of its best final state, the lowest
index among the least path metrics in the modulo order. For each position the
fused entry is the backward one when its reliability is greater than the
forward one, and the forward one otherwise.

Throughput and latency
----------------------

``in_ready`` is high from the first cycle after a compute reset. With
``in_valid`` held high and no ingress pause it stays high, and the block
sustains twelve symbols per cycle, with no gap between egress beats.

The latency of window ``k`` counts the cycles from the edge that accepts the
beat carrying sample ``48k + 63`` to the edge at which ``out_data`` first holds
the beat carrying symbol ``48k + 55``. It is at most 88 (N + 40) for every
window none of whose reads, at the times given under Data flow in the
specification, meets a read of another window on the same bank. This includes
the windows that complete before an ingress pause or before ingress stops.
Pauses can make the reads of the windows after them meet on one bank. The
older window is then served first and the later window may be late, but
egress order and every symbol value stay as specified.

Outside a compute reset, ``in_ready`` is low exactly when the window that the
next beats complete would find its tile's two-window queue full, or when 32
windows are in flight. It is low while a compute reset acts. The ring of
banks holds 4,096 samples, so no accepted beat overwrites a sample that a
window in flight has not yet read.

Configuration ring
------------------

The ring runs on ``ring_clk`` and passes a 32-bit frame from block to block.
Each frame takes two ``ring_clk`` cycles through the block, one in the
``ring_in_`` port register and one in the ``ring_out_`` port register.

========  =========  ==============================================================
Bits      Field      Meaning
========  =========  ==============================================================
31        response   1 for a frame that has been executed
30        write      1 for a write, 0 for a read
29:24     hop        blocks still to pass before the addressed one
23:16     address    register address
15:0      data       write data, or read data in a response
========  =========  ==============================================================

A response frame is forwarded unchanged. A request with a nonzero hop count is
forwarded with the hop count less one. A request with a hop count of zero is
executed here and forwarded as a response, with the data field replaced by the
register's value after the access. An access takes effect at the rising edge
at which its frame leaves the block, so a read in the next frame sees the
write of the frame before it. A write that is not taken (to a read-only
register, to the table while an update is pending, or to an unused address)
leaves everything unchanged, and its response carries the register's current
value (0 for an unused address).

Registers
~~~~~~~~~

=========  ==================  ======  ==================================================
Address    Name                Access  Function
=========  ==================  ======  ==================================================
0x00-0x07  ``REF_PAIR[n]``     RW      bits 7:0 are ``REF[2n]``, bits 15:8 ``REF[2n + 1]``
0x08       ``UPDATE``          RW      write 1 to bit 0 to commit the table, read bit 0 as pending
0x09       ``UPDATE_WINDOW``   RO      first window that uses the last table taken
0x0A       ``UPDATE_COUNT``    RO      bits 7:0, tables taken modulo 256, kept by a compute
                                       reset unless ``ring_rst_n`` is low as it ends, which
                                       clears it to 0
0x0B       ``BLOCK_ID``        RO      0x4D4C
=========  ==================  ======  ==================================================

Bits outside the fields read 0 and are ignored on write, so a write to
``UPDATE`` commits on bit 0 whatever the other bits hold. ``UPDATE_WINDOW``
holds the window number modulo 65,536. ``ring_rst_n`` counts as low as a
compute reset ends when it is low at the last ``clk`` edge that samples
``rst_n`` low, as at power-up. ``UPDATE_COUNT`` then reads 0 from four ring
cycles after the compute reset's R2 at the rated clocks, and one ``clk`` period
and four ring cycles after it in general, until the next take.

The table registers have no reset and keep their value through both resets.
They hold the table that the next commit applies. The detector keeps using its
active table until a commit is taken, so a table must be written and committed
once after power-up before the first window.

Configuration update
~~~~~~~~~~~~~~~~~~~~

A write of 1 to ``UPDATE`` bit 0 sets the pending bit, unless it is already
set. While it is set, writes to ``REF_PAIR`` are not taken. The request is
raised at the edge at which the commit's frame leaves the block and is seen
two to three compute cycles later. The compute domain takes the table at the
second consecutive cycle in which it sees the request, is out of reset, and
finds that every tile holding one of the complete windows from the last
take's ``W`` to ``K - 1`` has loaded the last table (all sixteen tiles once
sixteen windows have completed since that take). ``K`` is the lowest window
that is not yet complete. Every other tile loads a new table with its next
window, so a commit made while ingress is idle is taken without further
ingress. The take sets ``UPDATE_WINDOW`` to ``W = K`` and adds one to
``UPDATE_COUNT``. Windows below ``W`` use the old table and windows from ``W``
on use the new one. A table taken while no window has completed since the
previous take replaces that table with the same ``W``. The pending bit clears
at most 8 ring cycles after the take at the rated clocks, and by then
``UPDATE_WINDOW`` and ``UPDATE_COUNT`` show the new values. Both read as the
values of the last take, except that ``UPDATE_COUNT`` reads 0 after a compute
reset that cleared it, and ``UPDATE_WINDOW`` is undefined before the first
take.

Resets
------

Each reset port is driven asynchronously from outside and passes a two-stage
synchronizer in its own domain, which the rest of the domain uses as a
synchronous reset. Call A1 and A2 the first and second rising edges of the
domain's clock at which the reset port is sampled low, and R1 and R2 the first
and second at which it is sampled high again. The reset acts from A2 to R2,
both included. The port outputs that it forces low are low from just after A2
until just after R2, and the first cycle after the reset is the cycle that ends
at the next edge after R2. A pulse on the port that no edge samples low twice
may be ignored.

A compute reset drops every window in flight and restarts window and sample
numbering at 0. It keeps ``UPDATE_COUNT`` unless it ends while ``ring_rst_n``
is low (see Registers). ``in_ready`` and ``out_valid`` are low while it acts,
and ``in_ready`` is high again from the first cycle after it. Beats accepted
at A1 and A2 are dropped with the windows in flight, and a window whose egress
beats had begun before A2 is cut short, which is the only case in which fewer
than four beats of a window leave the block. The active table is kept. A table
that was taken before the reset, at A2 at the latest, applies from window 0
after it, even where its ``UPDATE_WINDOW`` had not been reached. A commit that
is pending and not yet taken is taken after the reset with the new window
numbering. The ring keeps forwarding frames during a compute reset.

A ring reset drops every frame in the block and clears the pending bit.
``ring_out_valid`` is low while it acts, so a frame taken at A1 or A2 or still
in the block at A2 never leaves. A frame presented at ``ring_in_`` in the first
cycle after the reset is taken. The table registers, ``UPDATE_WINDOW`` and
``UPDATE_COUNT`` are kept, and the compute domain keeps running on its active
table. The ring reset withdraws the request from A2 on. A commit that the
compute domain takes before it sees the request fall, up to three compute
cycles after A2, is applied as usual, and ``UPDATE_WINDOW`` and
``UPDATE_COUNT`` show it from the first frame after the reset at the rated
clocks (four ring cycles after the take at the latest). Otherwise the commit
is dropped. Because the two clocks are asynchronous, a commit requested within
a few cycles of a ring reset can fall either way, and the controller tells
which by ``UPDATE_COUNT``. A taken commit reads one more than before, or 1
after a compute reset that cleared the count, and a dropped one reads the
value before, or 0.

Order where requests meet
-------------------------

==================================================  ==============================================================
Case                                                Outcome
==================================================  ==============================================================
Bank read and write of one address in one cycle     Never happens. A word is read no earlier than the cycle after
                                                    its write, and is overwritten only after every window that
                                                    needs it has read it.
Two windows read one bank in one cycle              A read that is due is served before one ahead of its time, and
                                                    of two due reads the older window's. The other reads in a later
                                                    cycle. Egress order and symbol values are unchanged.
Configuration commit against a window start         The table is taken in one cycle, and the window boundary is
                                                    ``W = K`` as above.
Compute reset against an ingress beat               A beat is never accepted while the compute reset acts.
Compute reset against an egress window              Beats after A2 are dropped, so the window can leave cut short.
Ring reset against a ring frame                     The frame is dropped.
Ring write against a pending commit                 A write to ``REF_PAIR`` is not taken. Its response shows the
                                                    unchanged value.
Result grant against a stalled tile                 A result is granted only after both engines have finished
                                                    the window, in window order.
==================================================  ==============================================================

Tile ports
----------

The tile is hardened once and placed sixteen times. Every input but
``scan_en`` is registered at the tile edge, and every output is driven by a
register. Cycle numbers below count edges at the tile ports.

================  =====  =====  ========================================================
Port              Dir    Width  Function
================  =====  =====  ========================================================
``clk``           in     1      compute clock
``rst_n``         in     1      synchronous reset, active low
``fwd_valid``     in     1      ``fwd_word`` holds the next forward word
``fwd_word``      in     64     window words in ascending order, sample ``8w`` in bits 7:0
``rev_valid``     in     1      ``rev_word`` holds the next reverse word
``rev_word``      in     64     window words in descending order, same sample layout
``fwd_credit``    out    1      one pulse for each forward word that leaves the buffer
``rev_credit``    out    1      one pulse for each reverse word that leaves the buffer
``win_start``     in     1      high with the first forward word of every window
``win_cfg``       in     1      with ``win_start``: load ``cfg_ref`` as the window's table
``cfg_ref``       in     128    reference table, ``REF[i]`` in bits ``8i + 7`` to ``8i``
``res_ready``     out    1      a finished window waits for its grant
``res_grant``     in     1      one-cycle grant for the waiting window
``res_valid``     out    1      result beat valid
``res_data``      out    60     result beat, laid out as ``out_data``
``scan_en``       in     1      scan shift enable, not registered
``scan_in``       in     12     scan chain inputs
``scan_out``      out    12     scan chain outputs
================  =====  =====  ========================================================

Streams
~~~~~~~

The forward buffer holds three words and the reverse buffer two. After a
reset the top holds three forward and two reverse credits for each tile, and
sends a word only against a credit. Words of one window are sent back to back
in each stream, eight a window. The tile counts words itself, and
``win_start`` must come with every eighth forward word.

Both engines of a tile step together. A step takes place only when the next
sample of both streams is in the buffers, so the engines always start and
stall on the same cycles, and a window begins on the cycle after the previous
window's last step whenever its first samples are there.

Table
~~~~~

When ``win_start`` and ``win_cfg`` are high, the tile copies ``cfg_ref`` into
its table register. Each engine copies the table register at the first step of
each window. ``win_start`` with ``win_cfg`` for window ``k`` comes only after
window ``k - 16`` has taken its first step, which the three-word forward
buffer and the credits guarantee.

Results
~~~~~~~

``res_ready`` rises when the window's last engine step has passed the
exchange and fusion pipeline, so that the whole result is in the result
buffer, and stays high until the grant has been taken. A grant in cycle ``g`` makes the tile drive the
window's four beats on ``res_valid`` and ``res_data`` in cycles ``g + 2`` to
``g + 5``. Outside those cycles ``res_valid`` is low and ``res_data`` is zero.
The engines do not take the last step of a window while the previous window's
result still waits for its grant.

Reset
~~~~~

While ``rst_n`` is low the tile drops its buffers and results, returns to the
start of a window and drives ``res_ready``, ``res_valid``, the credits and
``res_data`` low. The table register loads as above even in reset. The top
holds ``win_start`` and ``win_cfg`` high at every tile during a compute reset,
so that every tile leaves the reset with the newest table taken.
