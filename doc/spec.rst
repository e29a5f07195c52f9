Nihal-FTNR specification
========================

Nihal-FTNR is the channel-shortening detector of one carrier of the gateway
demodulator. It takes symbol-spaced I/Q soft samples from timing recovery,
shortens the faster-than-Nyquist channel to a 5-tap target response with an
adaptive 12-tap prefilter on each rail, and runs a max-log M-BCJR detector
over the 16-state trellis of that target. It delivers one 6-bit LLR per rail
per symbol, in symbol order, at a fixed latency. The block is hardened once as
the level ``ftnr`` in ASAP7 and placed four times on the demodulator ASIC.

This release moves the block to the new SRAM release, which no longer offers
the 256x128 single-port macro. Every 256x128 buffer of the pre-release
architecture is split into two ``fakeram_256x64`` macros, one per rail. The
ports, the function and the latency are exactly those of the pre-release
architecture, and its reference model (``model/``) gives the expected port
outputs. What is seen at the ports and registers is specified in the
interface document; this document covers the inside.

.. contents::
   :local:
   :depth: 1


Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - release
     - kind
     - change
   * - 1.1
     - base layers
     - first release on the new SRAM release
   * - 1.2
     - metal-only ECO of 1.1
     - pilot words ``32'h5A827999`` and ``32'h6ED9EBA1``, pilot lookup one
       cycle earlier, REVISION register at 0x3F8 reading 0x00000102
   * - 1.3
     - base-layer respin
     - the function of 1.2 in the sources with the snapshot clear rule of
       Handshakes, REVISION from revision cells, reading 0x00000103

The ports, the latency and every register other than REVISION are the same
in all three releases.

Rebuild of releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sources of this tree are release 1.3. Releases 1.1 and 1.2 are rebuilt
from commit e29988e, the tree that signed both off, so that every source,
script and setting is the signed one. ``make releases`` checks that the
commit and its tree hash are in the clone's history, writes the commit
with ``git archive`` into ``build/release_1.2/src`` and runs that copy's
own ``make signoff`` at 8 threads, the count that the digests were made
at. That run builds release 1.1, compares its GDS with the release 1.1
layer digest, signs it off, applies the release 1.2 metal ECO and signs
that off. The main tree then compares the rebuilt release 1.2 GDS with its
own digest (``signoff/release_1.2_layers.txt``), and the copy's recorded
figures with those committed in e29988e. A layer that differs is printed
and stands as a pending row. A shallow clone cannot rebuild the two
releases, and ``make releases`` stops. The copy has no lock folder beside
it, so sign-off reports its lock check as not applicable. Its locked
limits file is compared byte for byte with this tree's, whose lock check
release 1.3 runs. Release 1.3 builds alongside at 6 threads.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``ftnr_input``
     - registers the pair, drops the second of two pairs in consecutive
       cycles, aligns pairs to the slot grid, counts the pilot index
   * - ``ftnr_prefilter``
     - 12-tap FIR per rail with 12 multipliers shared by the rails, delayed
       sign-error LMS on pilot symbols
   * - ``ftnr_product``
     - prefiltered sample times the five target taps, builds the window word
   * - ``ftnr_window_ctrl``
     - period counters, window roles and flags, SRAM addresses and enables
       of the sample windows and forward-metric buffers, read multiplexers
   * - ``ftnr_branch_metric``
     - the 32 branch metrics of a step, one instance inside each recursion
   * - ``ftnr_forward``
     - M-best forward recursion, writes the forward-metric buffer
   * - ``ftnr_survivor_select``
     - merge, rank and compaction of the candidates, shared by both
       recursions
   * - ``ftnr_backward``
     - M-best backward recursion, seeded from the forward survivors
   * - ``ftnr_combiner``
     - LLR of each step from forward, branch and backward metrics
   * - ``ftnr_reorder``
     - LLR buffer control, output pass and the output registers
   * - ``ftnr_config_load``
     - core end of the apply and snapshot handshakes, load decision with
       the bank-use and idle bookkeeping, status counters
   * - ``ftnr_ahb_regs``
     - AHB-Lite slave on ``hclk``, configuration and status registers,
       fabric end of the handshakes
   * - ``ftnr_sram_256x64``, ``ftnr_sram_256x32``
     - SRAM wrappers with the macro clock gated by the chip enable
   * - ``ftnr_clock_gate``, ``ftnr_sync``, ``ftnr_reset_sync``
     - clock gate and synchronizer wrappers
   * - ``ftnr_revision``
     - REVISION word from tie cell pairs, inside ``ftnr_ahb_regs``

The core works on a slot grid. A slot is two core cycles. The rail I work of
a slot is done in its first cycle and the rail Q work in its second, so every
datapath unit is shared by the rails. A slot without a pair is an empty step.
It travels through the whole pipeline with its valid bit low, the recursions
pass their survivors through it unchanged, and it produces no LLR. The latency
therefore does not depend on gaps in the input.


Cycle and slot numbering
------------------------

We count rising edges of ``clk`` from the end of a core reset. Edge 0 is the
first edge at which ``rst_n`` is sampled high. A pair is accepted at edge n
when ``smp_valid`` is sampled high at that edge. Slot s is the slot of the
pairs accepted at edges 2s and 2s+1, and it starts at edge E(s) = 2s + 2,
which is the first slot boundary after the pair arrived. A pair accepted at
an even edge therefore waits one cycle longer than one accepted at an odd
edge.

Period p holds slots 256p to 256p+255 and starts at edge 512p + 2. The slot
s belongs to window w = floor(s/256) mod 4 at address k = s mod 256. The
period counter, the slot phase and the window roles all restart from zero at
every core reset.


Input stage
-----------

- Every accepted pair is registered at once. The stage holds at most one pair
  and hands it to its slot at E(s).
- A pair accepted at edge n when a pair was also accepted at edge n-1 is an
  overrun. It is dropped, with its frame start, and the sticky overrun flag is
  set. The first pair of the two is kept. The rule depends only on the two
  edges, so three pairs in a row keep only the first.
- ``smp_sof`` marks the first pair of a frame. It has no effect on a cycle
  without ``smp_valid``.
- The pilot index of a valid step is the number of valid steps since the last
  frame start, with the frame start itself at 0. It saturates at 32. After a
  core reset it is 32 until the first frame start. Steps with an index below
  32 are pilot symbols.
- Every accepted frame start that is not dropped increments the 16-bit frame
  counter, which wraps.


Prefilter
---------

Each rail has its own 12-sample delay line, its own 12 tap accumulators and
its own adaptation. The step size and target taps are shared.

Arithmetic for a valid step of one rail, with r the new 8-bit sample:

- The delay line shifts: dl[0] = r, dl[i] = old dl[i-1] for i = 1..11. Empty
  steps leave it as it is. It is cleared by a core reset only.
- The tap accumulators c[i] are 18-bit signed. The FIR uses
  t[i] = c[i] >>> 8, a 10-bit signed tap.
- acc = sum over i of t[i] * dl[i], exact (21 bits).
- y = (acc + 128) >>> 8, clamped to [-127, 127]. A clamp sets the sticky
  flag ``sat_y``. The range is symmetric so that products with the target
  taps fit 12 bits.

Adaptation is a delayed sign-error LMS toward the target response, on pilot
symbols only:

- For a valid step with pilot index n in 4..31, the desired output is
  d = 2 * sum over i = 0..4 of h[i] * x(n-i), with h the target taps in force
  for that step and x(m) = +1 or -1 the known pilot symbol m of the rail.
- e = y - d. If e is 0 there is no update. Otherwise each accumulator gets
  c[i] = clamp(c[i] - sgn(e) * (dl[i] << step), -131072, 131071), with dl the
  delay line as the FIR used it for this step and ``step`` the 3-bit step
  size. A clamp sets the sticky flag ``sat_tap``.
- The update of slot s is applied after the FIR of slot s+3 and before the FIR
  of slot s+4 of the same rail reads the taps. Updates are applied in slot
  order, each to the accumulators as they are then.
- A configuration load at slot s sets c[i] = init[i] << 8 for the FIR of slot
  s and discards every update from slots before s that has not been applied,
  the update of slot s-4 included. A discarded update sets no flag.

The pilot symbols are bit n of two fixed 32-bit words, bit 0 first: x(n) = +1
for a 0 bit and -1 for a 1 bit. The words are ``32'h5A827999`` on rail I and
``32'h6ED9EBA1`` on rail Q (the ``PILOT_I`` and ``PILOT_Q`` constants of
``ftnr_prefilter``). Release 1.1 used ``32'h9E3779B9`` and ``32'h7F4A7C15``.

The symbols are looked up in E0, the cycle from edge E to E + 1 of the timing
plan, from the input stage's ``in_pilot[4:0]`` and ``in_rail`` registers. ``s1_pilot[4:0]`` holds
symbols n-4 to n (bit 4 - i is symbol n - i), and the desired-output adder
reads it directly. E0 holds no other logic (1,047 ps of setup slack at SS in
release 1.1). Release 1.1 registered the pilot index in ``s1_pilot`` and
looked the symbols up in stage 1, in front of the adder, with the same result
at the ports. That path had 340 ps of slack, and the metal ECO of release 1.2
could not patch a new lookup into it (its spare gates took about 400 ps), so
release 1.2 moved the lookup to E0.


Product stage and window word
-----------------------------

For each valid step, p[i] = y * h[i] for i = 0..4, with y the prefiltered
sample (at most 127 in magnitude) and h[i] the 5-bit signed target taps in
force for the step. Each product fits 12 bits signed exactly. Empty steps
write a word with the valid bit low and zero data.

Sample window word, one per rail and step (``fakeram_256x64``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0, 23:12, 35:24, 47:36, 59:48
     - p[0] to p[4], signed
   * - 60
     - valid
   * - 61
     - frame start
   * - 62
     - configuration bank of the step
   * - 63
     - zero

The pre-release architecture held both rails of a step in one 128-bit word,
rail I in bits 63:0 and rail Q in bits 127:64. The reference model keeps that
layout.


Window schedule
---------------

A window is 256 slots and a period is the 512 cycles of one window. Four
sample windows form a ring. In period p the roles are:

.. list-table::
   :header-rows: 1

   * - role
     - window
     - order
   * - fill (product stage writes)
     - p mod 4
     - slot order
   * - forward recursion reads
     - (p-1) mod 4
     - slot order
   * - backward recursion and combiner read
     - (p-2) mod 4
     - reverse
   * - free
     - (p-3) mod 4
     - none

- The forward recursion writes forward-metric buffer (p-1) mod 2.
- The combiner reads forward-metric buffer (p-2) mod 2 in reverse order and
  writes LLR buffer (p-2) mod 2 in reverse order.
- The output pass reads LLR buffer (p-3) mod 2 in slot order.
- A pass over a window that has not been filled since the last core reset
  gives empty steps. The window controller keeps this as one flag per window.
  The combiner writes such steps with the valid bit low, so no output depends
  on the contents of an SRAM or on power-up state.

A window of 256 steps needs 257 forward survivor sets, because the LLR of step
k uses the forward metrics after step k-1. The forward recursion therefore
keeps the survivors after step 255 of each window, in the stored format, in
flip-flops. The backward recursion of a window is seeded from the set of its
own window, and the combiner takes the forward metrics for step 0 from the set
of the window before. After a core reset the set of the window before the
first one is the reset survivor set.

Three such sets are live at once. The set of window w is registered at
offset 9 of period w+2 (it seeds the backward pass at offset 14), while the
combiner needs the set of window w-2 for its step 0 at offsets 11 to 13 of the
same period and the set of window w-1 one period later. Two registers that
shift at capture would hand step 0 its own window's set.


Branch metrics
--------------

The target trellis has 16 states. The state after step k is the last four
bits (b[k-3], b[k-2], b[k-1], b[k]), with b[k] in bit 0. A transition is named
by a 5-bit pattern a = {state before, new bit}, so the state before is a[4:1]
and the state after is a[3:0]. Bit value 0 is the symbol +1 and 1 is -1, and
x_i(a) = +1 - 2 * a[i]. Bit a[0] is the newest symbol and pairs with h[0].

For each step the branch-metric unit forms all 32 metrics

    g(a) = (S[bank][a] - 2 * sum over i = 0..4 of x_i(a) * p[i]) >>> 4

with S the 14-bit unsigned squared-target table of the step's bank and p[i]
the step's products. g is 13 bits signed, in [-1270, 2293]. For a target h
and a prefilter output scaled as y = 2 * sum h[i] x(k-i), software writes
S[a] = 2 * (sum over i of h[i] * x_i(a))^2. The division by 16 keeps the
metric to 13 bits.


Recursions
----------

Both recursions keep M survivors per rail, each a state and a metric. The
survivors are kept in rank order, so survivor 0 has the least metric. The
stored metric is the raw candidate metric, 15 bits signed.

One step (stage 1, then stage 2 in the next cycle of the same rail):

1. Normalize and extend. For survivor j, n[j] = min(m[j] - m[0], 8191). The
   forward candidate c = 2j + b, for b = 0 and 1, has pattern a = {state[j],
   b}, new state a[3:0] and metric n[j] + g(a). The backward candidate
   c = 2j + x, for x = 0 and 1, has pattern a = {x, state[j]}, new state
   a[4:1] and metric n[j] + g(a). Metrics fit 15 bits signed.
2. Merge, rank and compact. Candidate c beats candidate d when its metric is
   less, or equal with c < d. A candidate is dropped when another candidate
   with the same new state beats it. The rank of a kept candidate is the
   number of kept candidates that beat it. The kept candidate of rank r
   becomes survivor r, for r < M.

Survivors always have distinct states, and at least M candidates are always
kept, because the new states of 2M candidates from M distinct states take at
least 2*ceil(M/2) values.

An empty step leaves the survivors as they are.

The forward survivors after a core reset are state j with metric 0 for
j = 0..M-1. The backward seed of a window is the forward survivor set after
step 255 of that window, with every metric 0 and the same order.

Step order: the forward recursion processes every step of every window in
slot order, continuing across windows and frames. The backward recursion
processes the steps of one window from 255 down to 0. Its survivors before
step k are the backward metrics of step k, and step k with g of step k gives
the metrics of step k-1.

Forward-metric word, one per rail and step (``fakeram_256x64``): survivor r
occupies a field of 16, 12 or 10 bits for M = 4, 5 or 6, starting at bit
r times that width, with the state in the low four bits and the stored metric
above it. The stored metric is the survivor's metric above survivor 0,
n = m[r] - m[0], reduced to the field:

.. list-table::
   :header-rows: 1

   * - M
     - metric bits
     - stored
     - combiner uses
   * - 4
     - 12
     - min(n, 4095)
     - stored
   * - 5
     - 8
     - min(n >> 5, 255)
     - stored << 5
   * - 6
     - 6
     - min(n >> 7, 63)
     - stored << 7

Unused high bits are zero. The forward recursion writes the word after each
step, empty ones included.


Combiner
--------

For step k of a window, the combiner takes the forward survivors after step
k-1 (states s[j], metrics f[j] as the combiner uses them), the branch metrics
g of step k and the backward survivors of step k (states t[i], metrics
v[i] = min(m[i] - m[0], 8191)).

- For each forward survivor j and bit b, the transition has pattern
  a = {s[j], b} and reaches state a[3:0]. If a backward survivor i has that
  state, the path metric is f[j] + g(a) + v[i].
- L0 and L1 are the least path metrics with b = 0 and b = 1.
- The LLR is clamp((L1 - L0) >>> 4, -31, 31), so a positive value favours
  bit 0. Path metrics and L1 - L0 are exact. They need 16 bits signed at
  M = 5 and 6 (f + g + v reaches 18,644), and 15 bits are not enough. If only b = 0 has a path the LLR is +31, if only b = 1 has one it is
  -31, and if neither has one it is 0.

The LLR word, one per step for both rails (``fakeram7_256x32``): bits 5:0
LLR I, bits 11:6 LLR Q, bit 12 valid, bit 13 frame start, the rest zero.


Output
------

The output pass reads the LLR word of slot s and drives ``llr_valid``,
``llr_sof``, ``llr_i`` and ``llr_q`` for one cycle. When the word is not
valid, or its window has not been filled since the last core reset, all four
are 0.


Timing plan
-----------

Every unit works at fixed offsets from the start of its pass slot, so the
latency is constant. E is the edge that starts the pass slot (E(s) for the
fill pass, E(s)+512 for the forward pass, the reversed slot one period later
for the backward pass, E(s)+1536 for the output pass). Rail Q follows rail I
one edge later. An SRAM access "at edge e" means that the macro samples its
enable, address and data at edge e.

.. list-table::
   :header-rows: 1

   * - event, rail I
     - edge
   * - input stage output holds the sample
     - E
   * - prefiltered sample y registered
     - E + 4
   * - products registered
     - E + 5
   * - sample window write
     - E + 6
   * - forward: sample window read
     - E + 6
   * - forward: read word registered after the window multiplexer
     - E + 7
   * - forward: 32 branch metrics registered
     - E + 9
   * - forward: stage 1 registered
     - E + 10
   * - forward: survivors registered
     - E + 11
   * - forward: forward-metric word registered
     - E + 12
   * - forward: forward-metric write
     - E + 13
   * - backward: sample window read
     - E + 11
   * - backward: read word registered
     - E + 12
   * - backward: 32 branch metrics registered
     - E + 14
   * - combiner: forward-metric read (address k-1)
     - E + 13
   * - combiner: inputs aligned (forward word, g, backward survivors)
     - E + 14
   * - combiner: LLR registered
     - E + 18 (rail Q E + 19)
   * - LLR buffer write (both rails)
     - E + 20
   * - output: LLR buffer read
     - E + 20
   * - output registers
     - E + 21

Configuration load at slot s, with E = E(s) of the fill pass:

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - load decision (the pair of slot s is known, accepted at 2s or 2s+1)
     - cycle ending at E
   * - ``cfg_load`` high, ``cfg_bank`` shows the new bank
     - registered at E, for one cycle
   * - squared-target table, step size and next target taps captured
     - E + 1
   * - initial taps used by the FIR of slot s
     - read in the cycles after E (rail I) and E + 1 (rail Q)
   * - target taps and bank in use for slot s at the product stage
     - E + 5 (the bank bit travels with the step from the input stage)
   * - acknowledge raised
     - E + 6 or later

The output of slot s is therefore driven from edge 2s + 1559 and sampled by
the receiver at edge 2s + 1560. A pair accepted at an odd edge n reaches the
receiver 1,559 edges later and one accepted at an even edge 1,560 edges
later. In the terms of the plan, d = 23 and the latency is 1,536 + d or
1,537 + d. The limit is 2,100.

Ping-pong offsets. The forward-metric buffers need every address written by
the forward pass before the combiner reads it, and read before the next
forward pass overwrites it. With forward write offset FW and combiner read
offset CR, this needs FW - 4 < CR < FW + 4, and CR = FW - 2 would put a read
and a write on the same single-port macro in one cycle. We use CR = FW = 13.
The LLR buffers are accessed once per slot, and need OR - 2 < CW < OR + 2 for
the combiner write offset CW and output read offset OR. We use CW = OR = 20.
The sample windows are written at offset 6 and read by the forward pass
512 cycles later at the same offset, so a window is never read and written in
one cycle. The backward pass reads step 255 at offset 11 of the first slot of its
period. The forward survivors after step 255 of the same window are
registered at offset 9 of that slot (offset 11 of the forward pass's last
slot), five cycles before the backward recursion needs them at offset 14. The testbench
checks these offsets through the latency of every LLR and through step 0 and
step 255 of each window.

Snapshot capture. The capture edge is the edge at which the core registers
the snapshot words. The first capture edge that includes an event is given
below, with E = E(s) of the fill pass:

.. list-table::
   :header-rows: 1

   * - event
     - first capture edge that includes it
   * - frame start of slot s (frame counter)
     - E + 1
   * - overrun, the dropped pair sampled at edge n (flag)
     - n + 1
   * - clamped y of slot s (flag)
     - E + 5 (rail Q E + 6)
   * - tap update of slot s (adapted taps)
     - E + 8
   * - clamped tap in the update of slot s (flag)
     - E + 9
   * - configuration load at slot s (adapted taps)
     - E + 2


Configuration
-------------

Software writes the configuration registers over AHB and then sets APPLY.
The request crosses to the core as a four-phase level handshake through
two-flop synchronizers. The fabric holds the configuration registers stable
from the request until the handshake has returned to idle.

The core keeps two banks of the squared-target table, and one current bank.
Each step records the bank current when it entered, in its window word, and
both branch-metric units select the table by that bit, because the forward
and backward recursions can work on different configurations in the same
cycle.

A load at slot s copies the whole configuration in one core cycle: the
squared-target table into the bank that is not current, which then becomes
current; the initial taps into the prefilter accumulators for the FIR of slot
s; the step size; and the target taps. The target taps take effect in the
product stage and the LMS when the step of slot s reaches them, so the steps
before s keep the old taps throughout. The core raises its acknowledge after
the step of slot s has passed the product stage.

When the core sees the request (synchronized, and not yet acknowledged), it
loads at the first slot s that meets either rule:

- Frame start. Slot s holds a valid frame start, and the bank to be replaced
  is free. The bank is free when no valid step of that bank is in a window
  that still has a fill, forward or backward role, that is, no valid step of
  it lies in slots 256(q-2) to s-1, where q = floor(s/256). In the first 16
  slots of a period the backward pass of window q-3 is still reading its last
  step, so then no valid step of the bank may lie in slots 256(q-3) to s-1.
- Idle. No valid step has entered in slots s-1024 to s-1 (slots before the
  last core reset count as empty). The whole pipeline is then empty, and the
  load does not change any output whichever slot it happens in.

The frame-start rule treats a bank as in use until its last step has left the
backward branch-metric unit, and it keeps the prefilter and product stage on
the old configuration until the frame start reaches them.

Handshakes
----------

Apply, fabric end (``hclk``):

- ``apply_wanted`` is set by an accepted APPLY when APPLY_PENDING is 0, and
  also on its own when the core is running and not configured (both as
  synchronized), MODIFIED is 0, nothing is pending and no configuration write
  is in its data phase. A write in that cycle wins, sets MODIFIED, and no
  reload happens. It clears when the
  acknowledge is seen.
- ``apply_req`` rises when ``apply_wanted`` is set, the core is running and
  the synchronized acknowledge is 0. It falls when the synchronized
  acknowledge is 1, or when the core is seen in reset.
- APPLY_PENDING is ``apply_wanted`` or ``apply_req`` or the synchronized
  acknowledge.
- MODIFIED is set by an accepted configuration write and cleared by an
  accepted APPLY.

Apply, core end (``clk``): the load rules above apply while the synchronized
request is 1 and the acknowledge is 0, and only once the core has seen the
synchronized request at 0 after its last reset, and never while it sees the
fabric in reset. The same holds for the snapshot request, with one flag for
both: the core takes either request only after it has seen both at 0 since its
last reset. The fabric drops both requests at the same edge when it sees a
core reset, so the two readings differ in no reachable case. A minimum-length core reset
can end before the fabric has dropped a request that it raised before the
reset, and the core must not act on that stale request. ``apply_ack`` rises after the load and
falls when the synchronized request is 0 or the fabric is seen in reset.
``configured`` is cleared by a core reset and set by a load.

Snapshot: ``snap_req`` rises on an accepted SNAPSHOT while the core is running
and SNAPSHOT_PENDING is 0, together with the held CLEAR bit. The core captures
its counters, flags and adapted taps (t[i] of both rails) when it sees the
request, and raises ``snap_ack``. The captured values include every event up
to the capture edge. The
fabric copies the captured words into its status registers in the first cycle
that it sees the acknowledge while its own ``snap_req`` is still 1, and drops
the request. The core drops the acknowledge when it sees the request fall. A
core reset seen by the fabric drops ``snap_req``, and so does the first edge
of a fabric reset.

With CLEAR, the core clears the flags only once the fabric can have shown
the copied words. The core takes the request falling while it sees the
fabric running as the copy, and clears the flags 24 cycles later, or at the
next capture if that comes first, provided it sees the fabric running
throughout. The cleared flags keep every event after the capture edge, and
a capture in the clearing cycle takes them so. The port and crossing
bounds bring ``hrst_n`` to the core's synchronizer at least one ``clk``
period before the request that its first edge drops, so a fabric reset
never passes for a copy. The wait covers the return of the acknowledge:
a fabric reset sampled up to the end of the address phase of the first
STATUS read that can return SNAPSHOT_PENDING at 0 is seen by the core at
least four cycles before the clear, and the flags stay set. They are then
reported by the next snapshot. The capture registers are
not reset by ``rst_n``, so a snapshot whose acknowledge was already sent
completes with consistent data even across a core reset.

The handshake, the status bits and the effect of each reset are specified in
the interface document.


Resets
------

Both resets are synchronous at the pins. The chip releases ``rst_n`` on an
edge of ``clk`` and ``hrst_n`` on an edge of ``hclk``.

- Core. The input stage and the output registers take ``rst_n`` directly, so
  the outputs are 0 from the first edge of a reset and a pair at edge 0 is
  accepted. The reset is registered along the data flow for the later units,
  each of which leaves reset before the first data can reach it. Control
  state and valid bits are reset. Datapath registers whose contents are
  qualified by a reset valid bit are not.
- Fabric. The request and snapshot handshake state clear at the first edge of
  a fabric reset. The configuration registers clear only when ``hrst_n`` has
  been sampled low at three edges in a row. By then the core has seen the
  request fall (two ``clk`` cycles of synchronizer and one of decision, 3.75
  ns, against 10 ns), so a load already decided reads stable data.
- Each reset reaches the other domain through ``ftnr_reset_sync``, and only
  the handshakes use it there.

Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles (20 ns, four ``hclk``
periods, so that the fabric synchronizer sees it), and ``hrst_n`` low for 4
``hclk`` cycles (three to clear the configuration, and long enough for the
core synchronizer).


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - scheme
   * - apply request
     - hclk to clk
     - two-flop synchronizer
   * - apply acknowledge
     - clk to hclk
     - two-flop synchronizer
   * - configuration registers
     - hclk to clk
     - held stable while the request is high, read only then
   * - snapshot request and its clear bit
     - hclk to clk
     - request by synchronizer, clear bit held with it
   * - snapshot acknowledge
     - clk to hclk
     - two-flop synchronizer
   * - snapshot data
     - clk to hclk
     - held stable while the acknowledge is high, copied only then
   * - ``rst_n`` into the fabric, ``hrst_n`` into the core
     - both ways
     - ``ftnr_reset_sync``

Every crossing path is bounded by a maximum delay of one ``clk`` period in the
constraints, so the data words settle before the synchronized control can
select them.


Timing exceptions
-----------------

The constraints hold three kinds of exception besides the mode's case
analysis on ``scan_en``. Each crossing is bounded by a maximum delay with its
hold check cut, the scan ports have their setup cut in functional mode, and
nothing else is excepted. There is no multicycle path, disabled arc or clock
group. The table below lists every exception with the endpoints that it
covers in each mode. It is generated by ``scripts/exception_endpoints.tcl``
(``make check-exceptions``), which finds each exception's endpoints with the
timer at SS and fails on any endpoint outside these classes:

- the first stage of a synchronizer (``*sync*/meta``)
- the configuration load registers of the core units, which take a
  configuration word only at the load slot, while the fabric holds it
  stable (Configuration, Handshakes)
- the fabric's snapshot copy registers, which take the core's captured
  status only while the acknowledge is held (Handshakes)
- the scan ports and the scan-in pins of the first flop of each chain

It also fails when a crossing is cut rather than bounded. There are 2,488
excepted endpoints in func and 2,464 in shift, out of 32,986 timed. The
sign-off figure of 9,884 counts each exception's endpoints in each mode
separately, so a maximum delay and its hold cut on the same endpoint count
twice.

.. include:: exceptions_table.rst


Clock gating and scan
---------------------

Every group of registers with a common enable sits behind
``ftnr_clock_gate``, which instantiates ``ICGx1_ASAP7_75t_R`` with its test
enable on ``scan_en``. The synchronous reset of a group is part of its gate's
enable, so a gated register still leaves its power-up state in reset. Each
SRAM wrapper gates its macro clock with the chip enable.

Scan is full scan with chains of at most 800 flops. A chain never mixes the
two clock domains and never ends on a synchronizer's first stage. The chains
are inserted and stitched by placement after synthesis. The RTL declares
``scan_in`` and ``scan_out`` and ties ``scan_out`` low.

Once the clock tree is built, each chain is stitched again in a new order
with the same flops and ports. The chain visits the flops of one leaf net of
the tree one after another, and the leaves follow the old serpentine order.
Flops on one leaf see nearly the same clock, so a shift path between them
needs no hold buffer for skew. Before this order, 4,316 of the 7,685 hold
buffers of the signed-off database of 1568451 drove a scan-in pin, and
another 3,139 drove further hold buffers on such paths.

The clock gates of register groups are placed as ``ICGx1_ASAP7_75t_R``.
Before the tree is built they take ``ICGx4_ASAP7_75t_L`` and are copied
until every copy clocks at most 20 registers within 30 um, and the SRAM
gates take ``ICGx5_ASAP7_75t_L`` (see Clocking). The function is the same.
A copy has the same clock, enable and test enable nets as its gate, so
``equiv`` pairs every register with an equal gated clock.


Floorplan
---------

The block is one flat level. The outline was derived once, at RTL freeze,
from the synthesized area and the 52% starting utilization at a 5:1 aspect.
From the M = 4 netlist of the first synthesis (8,431 um2 of standard cells
before scan, 9,129 um2 of macros):

- core area = (8,431 + 9,129) / 0.52 = 33,770 um2
- die width w from (w - 2 x 0.54) (w / 5 - 2 x 0.54) = 33,770, w = 414.16 um,
  with the core 0.54 um inside the die on every side
- core 413.10 x 81.81 um on the row grid, die 414.18 x 82.89 um (aspect 5.0)

Since RTL freeze the floorplan takes this die and core as fixed values and
no longer follows the netlist. A later netlist shows as a different starting
utilization (51.9% after the library change of the section Libraries and corners), never
as a different outline, and the floorplan check fails on any other outline.

The 14 SRAMs (each 42.0 um tall) stand in one row along the south edge in
data-flow order, west to east: sample windows 0 to 3 (rail I, rail Q),
forward metrics 0 and 1, LLR reorder 0 and 1. The two macros of a pair face
each other across a pin channel of 8 um, the left one mirrored so that its
pins face east. Pair backs are 2 um apart. The row is 285.4 um long and ends
at the east edge, which leaves a west span of 127.7 um at full strip height
for the input stage, prefilter, product stage and AHB slave. The band above
the row is 37.8 um tall. The macro halo is 4.0 um at the sides and 2.0 um
above, set to these gaps rather than the platform's default. Placement
blockages are not used, since the first placement routed globally with no
overflow.

Pins: ``smp_*`` and the scan ports on the west edge, ``llr_*`` on the east
edge, ``clk`` and ``rst_n`` at the middle of the north edge, ``hclk``,
``hrst_n`` and ``ahb_*`` at the west end of the north edge.

Power grid. M1 and M2 rails follow the rows. M5 (0.12 um) and M6 (0.288 um)
straps run at a 5.4 um pitch, M7 (0.544 um) and M8 (1.6 um) at 10.8 um, and
M9 (1.6 um) at 21.6 um, over the whole strip, so that every region is fed from
above and not sideways along M6. The block's power pins are its M9 straps.
The SRAMs join the grid from their M4 pins to M5. Signals use M1 to M7.


Spare cells
-----------

The base layers carry spare cells, so that a later change of function can be
made in the metal layers alone. A spare group is one ``TIELOx1_ASAP7_75t_L``
and the LVT cells below, which cover a small change of control or a constant.
There are 72 groups of 12 cells, 864 cells in all, about 1.2% of the 69,500
cells placed after the clock tree. The mix is kept in ``flow/spare_mix.txt``,
which both the placement stage and the check read.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
   * - tie
     - ``TIELOx1_ASAP7_75t_L``
     - 1
   * - inverter
     - ``INVx4_ASAP7_75t_L``
     - 2
   * - nand
     - ``NAND2x2_ASAP7_75t_L``
     - 1
   * - nor
     - ``NOR2x2_ASAP7_75t_L``
     - 2
   * - aoi21, oai21
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
   * - aoi22, oai22
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 1 each
   * - ao22
     - ``AO22x2_ASAP7_75t_L``
     - 1
   * - flop
     - ``SDFHx2_ASAP7_75t_L``
     - 1

The gates are of a strength that can drive a long net. The AOI and OAI cells
of the library go no higher than x1. The library has no 2-input multiplexer,
so ``AO22x2`` with one of the group's inverters on the select stands in for
one. Release 1.2's ECO used 100 spares (``INVx4`` 28, ``NOR2x2`` 16,
``OAI21x1`` 14, ``AOI21x1`` 13, ``AOI22x1`` 11, ``NAND2x2`` 9, ``OAI22x1``
9) and no XOR, AO22 or flop. The NOR2 was the kind that ran shortest near
the change, so from release 1.3 on each group carries two NOR2 in place of
the XOR, which the AOI and OAI cells can build where one is needed. The
count stays at 864, about 1.2% of the cells, since release 1.2 used an
eighth of them. The drive rule of release 1.2 is kept: before routing, a
metal ECO holds each patch net's wire to what its driving spare can drive
within the slew limit at SS.

Placement spreads the groups over the standard-cell area in proportion to
the logic. The west end (127.7 um) is cut into 6 bins of 21.3 um at full
strip height, and the band above the SRAM row (285.4 um) into 14 bins of
20.4 um, each from the band's bottom edge (macro top plus the 2.0 um halo)
to the top of the core. Each bin gets the groups' share of its cell area in
global placement, rounded down, at least one group where there is logic, and
the groups left over go to the largest remainders. Within a bin the groups
are spread in x and scattered in y. No spare stands in the SRAM row or over
a macro. The spares are added after the scan chains are stitched, so no
spare flop is on a chain, and they are fixed (``FIRM``) after the detailed
placement of that stage. No later legalization can move a fixed cell.
Placement writes their names, masters, places and orientations to
``3_place_spares.txt``.

Every input of a group's cells is on the output net of the group's tie
cell, and no output is connected. The flop's ``D``, ``SI``, ``SE`` and
``CLK`` are tied low and ``QN`` is left open. Every gate, tie cell and tie
net is ``dont_touch``, so repair, the tie fanout repair of global routing
and the ECO leave them alone. The flops are not, because the tree builder
stops on a ``dont_touch`` flop (``ODB-0370``). With its clock tied low, a
spare flop is listed by the timer as an unclocked register, and the CI
check of unconstrained endpoints leaves out exactly those pins.

Spare cells are named ``spare_<bin>_<group>_<kind>`` with a number after
the kind where a group has two (``spare_7_2_inverter1``), and their tie nets
``spare_<bin>_<group>_low``. ``make check-spares`` holds a database to
this section. It fails when a spare is missing, moved from its place in
the table of the same build, connected at an output, or has an input that
is not on a tie output, or when a gate, tie cell or tie net is not
``dont_touch``. It reports the count by master and by region.

Global routing gets half of the M2 and M3 tracks over each spare group, so
that other nets leave tracks free at the spares' inputs and outputs for a
metal-only ECO. Release 1.2 had to leave out spares whose output pin had
fewer than three free M2 tracks. M2 obstructions over the open outputs
were tried as well and dropped: the detailed router could not clear the
shorts that they caused with the spares' tie nets and the neighbouring
cells' nets (427 violations left from its 8th iteration on). ``make check-spare-tracks`` counts, on the
routed database, the M2 tracks over the middle of every pin of every
unused spare that no other net's wiring covers, and fails when a pin has
fewer than the minimum in ``scripts/spares.mk``.


Metal-only ECO
--------------

A change of function after the base layers are ordered is made on the
routed database of the release it changes, in an ECO stage of the flow.
Release 1.2 (the pilot words and the REVISION register) is the first such
change. Its changed sources were a patch that make applied to a copy of the
frozen ones, and its stage is the ``make metal-eco`` of commit e29988e,
which ``make signoff`` still runs to rebuild release 1.2 (see Rebuild of
releases 1.1 and 1.2). Release 1.3 folds that function into the sources,
so the stage's scripts are not part of this tree. A metal-only release of
1.3 takes them from that commit with its own patch. The method is:

- Both sources are synthesized with the same settings. Register names
  match between them. The registers whose next state differs are found by
  random simulation and, for every register whose cone differs in
  structure, by ABC's SAT sweeping of a miter of the two next-state
  functions, with the outputs it leaves open decided one by one by an SMT
  solver (Yices) within 5 s each. Random values seldom reach a change behind
  a wide decode, such as a register read at one address. An output still
  undecided is not patched, and sign-off's equivalence check of the final
  netlist decides it.
- The changed registers are grouped by shared inputs. A group whose change
  is at most four product terms of existing signals is patched at the
  register inputs, with each term forcing the next state on or off, and
  the solver proves the patched functions equal to the changed ones. For
  release 1.2 the REVISION read is one term of 20 literals (the address,
  size and transfer signals and the fabric reset) on bits 1 and 8 of the
  read data register.
- Any other group is cut in the routed netlist at the nets that depend only
  on the fewest registers. The sets tried, smallest first, are the registers
  that feed the first changed logic and the supports of the routed nets that
  read one of them, since the changed logic may no longer read an input of
  the old one (release 1.2 drops ``s1_rail`` from the adder's cone). New
  values of the boundary nets are solved for every state of those registers
  so that the unchanged logic behind them gives the new functions. Each
  group gets a cut of its own.
- For release 1.2 the two groups are the ``s1_pilot`` flops and the
  ``s2_desired`` flops. The first is cut at its own D pins, which leave the
  ``in_pilot`` nets for the new lookup of ``in_pilot[4:0]`` and ``in_rail``.
  The second is cut at the release 1.1 lookup's outputs, whose new
  functions are single ``s1_pilot`` bits, so the adder's inputs move to the
  flops' buffered outputs and the old lookup is swept. The flops keep their
  instance names and places, so ``frozen`` and ``equiv`` pair them by name.
- Register values are those of the flop's output net as the Liberty
  function gives it, which is ``QN`` for the scan flops. An output of a cut
  that equals that value is wired to the second ``INVx4`` after the flop,
  and one that is its inverse to the first.
- The new functions are mapped with Yosys and ABC onto the spare masters
  alone. Spare inputs are tied low. A spare with some inputs left on its tie
  net counts as a smaller
  function: an ``OAI22`` as an ``OAI21`` or a ``NAND2``, an ``OAI21`` or an
  ``AOI22`` as a ``NAND2``, a ``NOR2`` or an ``AOI21`` as an inverter. The
  tied inputs keep their tie connection. The area of the functions that set
  the number of spare groups is raised round by round, and the shallowest
  mapping is kept. Each cut register drives one ``INVx4``, and a second one
  restores its polarity.
- Each gate takes a free spare that can hold its function, among the 48
  nearest its present place. Every gate starts at the centre of the
  patch's fixed pins (the cut registers and the moved loads), and the first
  round places the gates in order from the registers. A spare is left out where other nets' M2
  wiring leaves fewer than three free M2 tracks over the middle of its output
  pin, since the router could only short such an output. Eight placements
  are made with a linear drive model from Liberty, the platform's wire RC
  and the required times of the moved pins, and the one with the best worst
  slack through the patch by placement parasitics is kept.
- Every patch net must keep the slew at its far pins within the library's
  320 ps at SS. For each spare master and the pin load it drives, the
  longest wire that meets this is found from the SS Liberty tables, with
  the platform's wire RC and an input slew of 320 ps, the most that any pin
  may see. A net is judged by its estimated far-pin slew: the driver's output
  slew into the whole wire and pin load, and the wire's Elmore delay over the
  distance to its farthest pin with every pin load at that end. The wire is
  the rectilinear spanning tree of the pins, and both lengths are taken 1.5
  times, the most that the routed ECO nets of the first release 1.2 build
  exceeded that estimate by. Every net that the patch connects is judged,
  including those driven by unchanged flops, but not tie nets. The placements count any net over its length as
  late, and the stage stops when the kept placement has a net over it
  (``8_1_patch_drive.txt``). The spare nearest the load is then the
  better choice, and an ``INVx4``, ``NAND2x2``, ``NOR2x2``, ``XOR2x2`` or
  ``AO22x2`` drives a net that must be long.
- Logic whose loads have all moved is swept. Its inputs go to the tie net
  of the nearest spare group, its outputs are left open, and it is marked
  ``dont_touch``.
- Only the nets whose pins changed are routed, on M2 to M5. A scratch design
  read from DEF holds every other net as special wiring, and the new wiring
  is spliced into the patched database, which is then compared with its
  input net by net. No cell is added, moved or resized, so nothing is
  repaired.
- The router keeps only plain spacing to special wiring. The spliced
  database is checked by the router's checker, and each marker that a new
  wire takes part in is repaired on the new wire alone.

The longest routed wire that each spare master drives within 320 ps, with
all its pin load at the far end, at SS and with 320 ps at its input, is given
below in um. The spanning-tree estimate of a net may be two thirds of it.

.. list-table::
   :header-rows: 1

   * - driver
     - 1 fF of pins
     - 4 fF
     - 8 fF
     - 16 fF
   * - ``INVx4``
     - 201
     - 185
     - 165
     - 132
   * - ``XOR2x2``, ``AO22x2``
     - 192
     - 176
     - 156
     - 121
   * - ``NAND2x2``, ``NOR2x2``
     - 172 to 175
     - 156 to 159
     - 136 to 139
     - 101 to 104
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 117 to 119
     - 100 to 102
     - 78 to 80
     - 36 to 38

A metal-only change keeps the base layers and the placement. Every ASAP7 cell
pin is an M1 shape, and a connection to a pin lands a VIA12 on it. A spare's
output carries no via until the spare is used, and an input that leaves its
tie net loses the tie's landing and gets one of its new net. The ECO therefore
adds no M1 wire, and its only M1 changes are the via landings on the pins of
the cells that it connects or sweeps. M1 is a changed mask.

A touched net is routed again from scratch, so any wiring that it had on
M5 and above is replaced. The patch therefore takes its inputs from nets
wired on M2 to M4 alone wherever such a net carries the same value, and the
stage lists the touched nets that had wiring above M4
(``8_1_patch_upper_nets.txt``). For release 1.2 three did (one AHB address
net, one read data input and one boundary net of the pilot cut), all on M5,
so M5 and V4 change. The route on M2 to M4 alone left shorts on M2 that the
router could not clear, so the new wiring uses M2 to M5. Sign-off's
``frozen`` check holds V5 and every layer above it, and the mask list
of the release (a layer-by-layer XOR of the two GDS files, ``make
mask-list``) names the masks that change.

The stage writes the spares used, the gates swept and the nets routed to
``8_1_patch_*`` and ``eco_route.txt`` in the flow's reports.

Revision cells
~~~~~~~~~~~~~~

REVISION reads 0x00000103 in release 1.3. Every bit k of it comes from a pair
of tie cells in ``ftnr_revision``, a ``TIEHIx1_ASAP7_75t_R``
(``g_bit[k].u_high``, pin H) and a ``TIELOx1_ASAP7_75t_R``
(``g_bit[k].u_low``, pin L). The bit's net is on the output of the cell that
gives its value, and the other cell's output is left open. Both cells carry
the ``keep`` attribute, so synthesis keeps all 64. The flow places each pair
side by side and holds both cells with ``dont_touch``.

A later metal-only release flips a bit by moving the bit's net from one
cell's output pin to its neighbour's. No spare cell is needed, and only the
wiring next to the pair changes. The move is made on the routed database
ahead of the register comparison of the ECO stage: ``dont_touch`` is lifted
from the pair and the bit net, the pin moves, the bit net is routed again
on M2 and ``dont_touch`` is set again, so that the comparison finds no
other difference. This step is not part of the release 1.2 scripts and is
not part of any release build. ``make revision-flip`` tries it on the
routed database of release 1.3 (one bit, ``REVISION_BIT``), writes the
flipped layout beside it and lists the layers that differ. We expect M1, V1 and M2 to change near the
pair, since the via on the old pin is removed, a via lands on the new pin and
the M2 wire is extended to it. The mask list of the release that uses this
confirms the set. ``tests/cases/revision_bit_netlist.py`` makes the same
change in a synthesized netlist.


RTL freeze
----------

The RTL is frozen at commit 0f82441, the first full-size RTL, which needed no
change after placement, routing and the first full sign-off run. The outline
that the 52% starting utilization gives on that netlist is fixed with it:
die 414.18 x 82.89 um (34,331 um2), core 413.10 x 81.81 um (33,796 um2). A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit.


Clocking
--------

``clk`` enters at the middle of the north edge and ``hclk`` at its west end.
The two clocks are asynchronous: every path between them is a listed
crossing with a maximum delay of one ``clk`` period and no hold check.

Release 1.3 builds the ``clk`` tree by script (``flow/clock_gates.tcl``,
``flow/clock_trunk.tcl``), since the chip balances to four instances of its
insertion delay. In release 1.1 the registers were 8 to 12 cells below the
pin, the insertion was 379 to 496 ps at SS, the skew 116.4 ps, and trunk
nets of ``BUFx12`` reached 178 ps of slew at TT. The plan for release 1.3:

- Every register and SRAM clock pin is 7 cells below the pin, apart from
  balance buffers: root, feed, branch, slice, column and tap buffers, then
  a clock gate or a leaf buffer.
- The clock gates move to their sinks. A register gate is copied until
  each copy clocks at most 20 registers within 30 um, and each copy stands
  at the centre of its registers. The copies share the gate's clock,
  enable and test enable nets, and the enable nets are repaired after the
  tree like any other path. Each copy drives its registers directly. The
  gates are ``ICGx4_ASAP7_75t_L``.
- Each SRAM gate stands beside its macro's clock pin, which is at the top
  corner of the macro, and is ``ICGx5_ASAP7_75t_L`` for the 25 fF pin.
- The ungated registers of ``clk`` are grouped the same way, at most 20
  within 30 um, under a ``BUFx6f_ASAP7_75t_L`` leaf buffer, whose delay is
  close to a gate's.
- Gates and leaf buffers are the sinks of an H-tree. The core is cut into
  eight slices along x. The sinks of a slice go to taps of at most 12
  sinks, at least two taps a slice, each tap at the centre of its sinks. A
  column buffer at the centre of the slice drives its taps. The SRAM gates
  of a slice are left out of those taps and get taps of their own, one for
  each pair of neighbouring gates, because a gate and its 25 fF macro pin
  take about 20 ps more at SS than a register gate and its registers, and a
  shared tap reached the SRAM pins up to 26 ps after the register mean.
  Slices join in pairs through slice buffers and branch buffers at the
  midpoints between their children, and the two branch buffers are fed
  from the root under the pin through a feed buffer halfway, so that no
  trunk net is longer than about 70 um and every path has the same trunk
  length along x.
- Buffer sizes fall with the level: ``BUFx24`` for root, feed and branch,
  ``BUFx16f`` for slice and column, ``BUFx12f`` for taps.
- The trunk nets, root to column, and the tap nets carry a non-default
  rule of double spacing on M2 to M7. Double width is not drawn: the width
  tables of the layers allow 24 nm and then 120 nm on M4 and M5 (18 nm and
  90 nm on M2 and M3, 32 nm and 160 nm on M6 and M7), and a double-width
  trunk left the detailed router 138 violations on those nets (``Rect
  Only`` and spacing on M4 and M5) that it could not clear.
- A leaf whose slowest sink is over 35 ps at TT on the placement estimate
  is split, the far half of its sinks going to a copy of its driver, so
  that no sink gains a level. Routing read leaves up to 1.4 times slower
  than that estimate.
- The leaf copies hang on the tap nets, which then carried up to 24 gates.
  A tap over 12 loads is split the same way, its copy fed from the same
  column and given the taps' rule, and every tap then moves to the centre
  of its loads. A column that drives more than 10 taps takes ``BUFx24``.
- A leaf whose earliest sink is more than 30 ps before the latest register
  of its clock (15 ps for ``hclk``) gets ``BUFx2_ASAP7_75t_L`` delay buffers
  (about 15 ps each at SS) in front of its driver, and an SRAM gate gets
  them while its pin is more than half a buffer before the mean of the
  ``clk`` registers. No dummy loads are used.
  The ``hclk`` window is the smaller one, because routing added 13 ps to
  the estimated ``hclk`` spread of release 1.3 (30.2 ps to 43.4 ps) and its
  limit is 31.2 ps.

``hclk`` keeps the tree builder, below a ``BUFx12f`` root under the
``hclk`` pin, with ``BUFx12f`` above leaf clusters of at most 20 sinks
within 30 um under ``BUFx6f``. Its gates move to their sinks as well, and
drive them directly.

The targets are measured by ``make check-clock-tree`` on the routed
database with its own SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - ``clk`` register insertion at SS
     - 350 ps
   * - ``clk`` register skew at SS and at FF
     - 60 ps
   * - every SRAM clock pin against the register mean, SS and FF
     - 20 ps
   * - slew of every clock net, trunk included, at TT (SS reported)
     - 60 ps
   * - ``hclk`` register skew at SS and at FF
     - 31.2 ps, its release 1.1 figure
   * - trunk nets with a non-default rule
     - every one

The clock wires are priced on M3 from the clock tree stage to global route,
which is pessimistic for the trunk. The tree is judged first on that
estimate in the clock tree stage (``make check-clock-tree`` with an empty
``CHECK_SPEF``), and routed only when it meets the targets there. Built on
the placement of release 1.1, the plan without feed buffers gave 318 to
349 ps at SS, with a root net of 174 ps of slew at TT over 130 um of M3
price. With the feed buffers it gave 308 to 342 ps (skew 33.3 ps), 24.4 ps
of skew at FF, SRAM pins from 310.8 to 347.3 ps against a register mean
of 323.9 ps, and ``hclk`` at 23.6 ps, with 129 leaf buffers, 48 taps, 414
gates and 154 delay buffers. The ``hclk`` port net then read 65.8 ps at
TT, since the tree builder's root stood far from the pin, so ``hclk`` got
a root buffer under its pin too.

``make clock-tree-picture`` writes the levels of each tree, the wire of its
nets by layer and a picture of the tree over the placement.

Libraries and corners
---------------------

The block is timed with the platform's NLDM views at SS, TT and FF, and the
SRAMs with their single typical view at every corner. OpenSTA matches each
corner's timing arcs to those of the first library read, which is SS. The FF
view of the RVT simple-cell library has a non-unate arc on ``XOR2x1``,
``XOR2x2``, ``XNOR2x1``, ``XNOR2x2``, ``XOR2xp5``, ``XNOR2xp5`` and ``HAxp5``
that their SS view lacks (``STA-1111``), so in a session with several
corners these cells would be timed at FF on arcs that are not their own. The
four x1 and x2 cells are kept out of synthesis and repair (the xp5 cells
were barred already), and their LVT and SLVT versions, whose views match,
take their place. ``make check-corner-arcs`` loads the three corners, lists
every cell with an unmatched arc, and fails when such a cell is used or not
barred.

Repair margins
--------------

The flow repairs slew to 256 ps, 80% of the library's 320 ps, at placement,
after the clock tree and at global route. The global-route estimate of the
select nets behind ``bank_q`` in the backward branch-metric unit was 19%
under the extracted slew after routing (346 ps at SS), so repair against the
full limit left them to the ECO. Setup keeps 60 ps and hold 15 ps of margin
at global route, against the 35 to 65 ps of setup and 7 to 13 ps of hold
that extraction took in the routed builds. The ECO then repairs setup to
25 ps and hold to 10 ps on the extracted parasitics. Sign-off itself judges the 320 ps limit of the library.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - from
   * - cells at M = 4
     - 67,279 (27.8% SLVT) at the first synthesis, 67,295 (27.7% SLVT)
       with the RVT XOR2 and XNOR2 cells barred
     - run records First synthesis and Clean sign-off
   * - flip-flops
     - 6,698 on ``clk``, 1,036 on ``hclk``
     - first synthesis
   * - scan chains
     - 12: 2 on ``hclk`` (518 flops), 10 on ``clk`` (669 or 670)
     - ceil(1,036 / 800) = 2 and ceil(6,698 / 800) = 9, with one more
       ``clk`` chain to use the twelve ports
   * - latency
     - 1,559 or 1,560 edges, d = 23
     - timing plan
   * - ``rst_n``, ``hrst_n`` minimum
     - 16 ``clk``, 4 ``hclk`` cycles
     - resets
   * - stored forward metric
     - 12, 8 or 6 bits at M = 4, 5, 6
     - forward-metric word

The plan estimated 44,000 cells and the requirements 47,000. The netlist has
43% more than the requirements' estimate. Each branch-metric unit is about
9,500 cells (its two banks of the squared-target table are 896 flops, and 32
metrics are registered), each recursion without it about 8,000, and the
prefilter 15,200. About 7,700 cells are the inverter after every flip-flop,
since the ASAP7 flops used have only an inverting output.


Sizing parameter
----------------

M, the number of survivors per step, is a parameter of the top and of the
reference model, 4 by default and allowed 4, 5 or 6. Throughput and latency
do not depend on M. The forward-metric word fixes the stored metric width, as
the table above shows.

M is 4. Every larger M only adds cells to a count already above 47,000, the
recursion loop at M = 5 missed 1.25 ns by 24 ps in a unit synthesis at SS,
and the reference model on the workload gave more errors with the coarser
stored metrics:

.. list-table::
   :header-rows: 1

   * - M
     - hard-decision bit errors (of 5,632)
     - LLRs that differ from M = 4
   * - 4
     - 69
     - none
   * - 5
     - 214
     - 2,337
   * - 6
     - 292
     - 3,566

With full-precision stored metrics the model gives 76 errors at M = 5 and 80
at M = 6, so the loss is the stored format's. The figures come from
``model/gen_cases.py --compare-m`` on the release 1.1 pilot words.
