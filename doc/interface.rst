Nihal-FTNR interface
====================

This document gives what is seen at the ports and registers of ``ftnr``, fully
enough to verify the block from. The inside of the block is in the
specification.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - clk
     - core reset, active low, synchronous
   * - ``smp_valid``
     - in
     - clk
     - a sample pair is present
   * - ``smp_sof``
     - in
     - clk
     - the pair is the first of a frame
   * - ``smp_i[7:0]``, ``smp_q[7:0]``
     - in
     - clk
     - soft samples, two's complement
   * - ``llr_valid``
     - out
     - clk
     - an LLR pair is present
   * - ``llr_sof``
     - out
     - clk
     - the pair belongs to the first symbol of a frame
   * - ``llr_i[5:0]``, ``llr_q[5:0]``
     - out
     - clk
     - LLRs, two's complement, in [-31, 31], positive favours bit 0
   * - ``hclk``
     - in
     -
     - fabric clock, 200 MHz, asynchronous to ``clk``
   * - ``hrst_n``
     - in
     - hclk
     - fabric reset, active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - both
     - scan chains, stitched after synthesis

There are 12 scan chains (N = 12), stitched by placement and never mixing the
clock domains: ``scan_in[1:0]`` and ``scan_out[1:0]`` are the two ``hclk``
chains, and bits 2 to 11 the ten ``clk`` chains, each of at most 800 flops.
The scan flops have only an inverting output, so each chain inverts at every
stage. Shift mode runs both clocks at 100 MHz with ``scan_en`` at 1.

All inputs are sampled on the rising edge of their clock, and all outputs come
from registers clocked by it. The sample input delay is at most 500 ps and the
LLR output delay 625 ps, both on ``clk``. The AHB input and output delays are
2.5 ns on ``hclk``.


Samples and LLRs
----------------

A pair is accepted at a rising edge of ``clk`` where ``smp_valid`` is 1 and
the core is out of reset. At most one pair may arrive every two cycles. A pair
that arrives in the cycle after another pair is an overrun, whether that pair
was kept or not, so three pairs in a row keep only the first. An overrun is
dropped, with its frame start, and the overrun flag is set. ``smp_sof`` is
read only with ``smp_valid``.

Every pair that is not dropped gives exactly one LLR pair, in arrival order, with
``llr_sof`` equal to the pair's frame start. The latency is fixed. Counted
from the edge at which the pair is accepted to the edge at which the receiver
samples ``llr_valid`` high, it is 1,559 cycles for a pair accepted at an odd
edge and 1,560 for one accepted at an even edge, with edges counted from 0 at
the first edge after a core reset where ``rst_n`` is sampled high. Gaps in the
input do not change it. ``llr_valid`` is high for one cycle per LLR pair, and
``llr_sof``, ``llr_i`` and ``llr_q`` are 0 whenever ``llr_valid`` is 0.

Sustained input at one pair every two cycles gives 400 LLR pairs per
microsecond at 800 MHz.

Frames and pilots. The first 32 pairs of a frame, counted from the pair with
``smp_sof``, are pilot symbols. On each rail, pilot symbol n is bit n of a
fixed word of the release, bit 0 first, with a 0 bit sent as +1 and a 1 bit
as -1.

.. list-table::
   :header-rows: 1

   * - release
     - rail I word
     - rail Q word
   * - 1.1
     - ``32'h9E3779B9``
     - ``32'h7F4A7C15``
   * - 1.2, 1.3
     - ``32'h5A827999``
     - ``32'h6ED9EBA1``

The prefilter adapts only on pilot symbols 4 to 31. A frame shorter than 32
pairs has as many pilot symbols as pairs. Frames of any length are accepted,
and a frame start may fall at any point of the detector's windows.

Release 1.2 is a metal-only ECO of release 1.1 that changes these words and
adds the REVISION register. Its ports and its other registers are those of
release 1.1, the ID register included. Release 1.3 has the function of release
1.2 apart from the REVISION value and the snapshot clear at a fabric reset: a
fabric reset that drops a SNAPSHOT with CLEAR leaves the sticky flags set in
release 1.3 (Snapshot), while release 1.2 clears them at the capture, so that
the next snapshot does not report them.


Register map
------------

AHB-Lite slave, 32-bit data, word transfers only. Addresses are byte
addresses. Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 52

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - bit 0 APPLY, bit 1 SNAPSHOT, bit 2 CLEAR (with SNAPSHOT, clears the
       sticky flags once the snapshot has been copied); reads 0
   * - 0x004
     - ``STATUS``
     - R
     - see below
     - bit 0 APPLY_PENDING, bit 1 SNAPSHOT_PENDING, bit 2 MODIFIED,
       bit 3 CORE_CONFIGURED, bit 4 CORE_RUNNING, bit 8 OVERRUN,
       bit 9 SAT_Y, bit 10 SAT_TAP, bits 31:16 FRAME_COUNT
   * - 0x008
     - ``STEP``
     - RW
     - 0
     - bits 2:0 LMS step size
   * - 0x020 + 4i, i = 0..4
     - ``TARGET[i]``
     - RW
     - 0
     - bits 4:0 target tap h[i], two's complement
   * - 0x040 + 4i, i = 0..11
     - ``INIT_I[i]``
     - RW
     - 0
     - bits 9:0 initial prefilter tap i of rail I, two's complement,
       1.0 = 256
   * - 0x080 + 4i, i = 0..11
     - ``INIT_Q[i]``
     - RW
     - 0
     - bits 9:0 initial prefilter tap i of rail Q
   * - 0x100 + 4a, a = 0..31
     - ``SQTAB[a]``
     - RW
     - 0
     - bits 13:0 squared-target value S[a] for transition pattern a
   * - 0x200 + 4i, i = 0..11
     - ``TAP_I[i]``
     - R
     - 0
     - bits 9:0 adapted tap i of rail I at the last snapshot
   * - 0x240 + 4i, i = 0..11
     - ``TAP_Q[i]``
     - R
     - 0
     - bits 9:0 adapted tap i of rail Q at the last snapshot
   * - 0x3F8
     - ``REVISION``
     - R
     - 0x00000103
     - release, major number in bits 15:8 and minor number in bits 7:0
   * - 0x3FC
     - ``ID``
     - R
     - 0x46544E52
     - block identifier

``STEP``, ``TARGET``, ``INIT_I``, ``INIT_Q`` and ``SQTAB`` are the
configuration registers. The transition pattern a holds the newest bit in bit
0 and the oldest of five in bit 4. For a target h, S[a] should be
2 * (sum over i of h[i] * x_i)^2 with x_i = +1 for a 0 in bit i of a and -1 for
a 1, so that the detector matches a prefilter output of y = 2 * sum of h[i]
times the symbols.

The target should be roughly symmetric, with its energy in the middle taps,
such as (4, 9, 13, 9, 4). The backward recursion keeps only M states and
decides each new bit through h[4]. With a minimum-phase target such as
(14, 10, 5, 2, 0) it loses the true state, and in the reference model's
workload the hard-decision error rate rose from 1.2% to 27%.

REVISION is present from release 1.2 on. It reads 0x00000102 in release 1.2
and 0x00000103 in release 1.3. In release 1.1 its address is unmapped and reads
0, so software tells the releases apart by reading it.

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - APPLY_PENDING
     - an apply is waiting or its handshake has not returned to idle;
       configuration writes are refused
   * - SNAPSHOT_PENDING
     - a snapshot handshake has not returned to idle
   * - MODIFIED
     - a configuration register has been written since the last accepted
       APPLY; 1 after a fabric reset
   * - CORE_CONFIGURED
     - the core has loaded a configuration since its last reset
   * - CORE_RUNNING
     - the core is out of reset
   * - OVERRUN, SAT_Y, SAT_TAP
     - sticky flags of the core at the last snapshot: an input overrun, a
       clamped prefilter output, a clamped tap accumulator
   * - FRAME_COUNT
     - frame starts accepted since the last core reset, at the last
       snapshot, modulo 65,536

CORE_CONFIGURED and CORE_RUNNING pass through synchronizers and follow the
core within three ``hclk`` cycles, counted to the end of the address phase of
the STATUS read.


AHB transfers
-------------

- A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
  are 1 at a rising edge of ``hclk``. IDLE and BUSY transfers get a
  zero-wait OKAY response.
- Reads and writes complete with no wait state. Read data is driven only in
  the data phase of a read and is 0 otherwise. It is 0 in both cycles of an
  ERROR response. A write takes effect at the end of its data phase, so a read
  in the next transfer returns the new value.
- A transfer with ``ahb_hsize`` other than word, or with ``ahb_haddr[1:0]``
  not 0, gets an ERROR response and has no effect.
- Unmapped addresses read 0 and ignore writes, with OKAY. Writes to read-only
  registers are ignored, with OKAY.
- ERROR is the two-cycle response of AHB-Lite: ``ahb_hreadyout`` low and
  ``ahb_hresp`` high, then both high.
- ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 in every cycle that is not
  the slave's own data phase.


Applying a configuration
------------------------

Software writes the configuration registers and then writes APPLY. The
configuration is loaded into the core as a whole and applies to whole frames:
from a frame start, every later step uses it and every earlier step keeps the
old one. APPLY_PENDING is set from the APPLY write until the handshake has
returned to idle. It falls within 36 core cycles of the start of the load
slot.

- The core loads at the first frame start at which the older of its two
  configuration banks is no longer needed by any step in the detector. That
  frame start comes no earlier than 529 to 784 slots after the last step
  that used the older bank. When no pair has arrived for 1,024 slots (2,048 core cycles), the core
  loads at once, without a frame start. The specification gives the exact
  rule. A slot that starts 9 core cycles or more after the end of the APPLY
  data phase can take the load, one that starts fewer than 5 cannot, and one
  in between may or may not.
- A write to a configuration register while APPLY_PENDING is 1 gets an ERROR
  response and has no effect. This includes a write whose data phase
  directly follows the data phase of the APPLY write.
- APPLY while APPLY_PENDING is 1 is ignored.
- Reads are always served and return the registers as written.

Snapshot. SNAPSHOT copies the core's frame counter, sticky flags and adapted
taps into STATUS, ``TAP_I`` and ``TAP_Q`` through a second handshake. With
CLEAR, the core clears its sticky flags after the copy, so each flag is seen
once. A fabric reset that comes before STATUS can return SNAPSHOT_PENDING at
0 clears no flag, and the next snapshot reports the flags. One in the five
``hclk`` cycles after that may leave them set as well, and the next
snapshot then reports them a second time. Until SNAPSHOT_PENDING falls, reads return the previous snapshot or the
new one, register by register; once it is 0 all of them are from one instant.
SNAPSHOT_PENDING falls within 40 core cycles of the end of the SNAPSHOT data
phase, or of the first edge of a core reset that meets it.
SNAPSHOT while SNAPSHOT_PENDING is 1, or while the core is in reset, is
ignored. APPLY and SNAPSHOT may be written together and do not interact.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - The detector restarts: the outputs are 0 from the first edge of the
       reset, pairs are ignored while it lasts, and a pair in the first cycle
       after it is accepted. The core's configuration, adapted taps, frame
       counter and flags clear. Pairs accepted before the reset give no LLR.
       The first LLRs come out at the fixed latency after the first pairs.
       A SNAPSHOT whose data phase ended 16 core cycles or more before the
       first edge of the reset completes, with values from before the reset.
       One nearer to it completes in the same way or is dropped. A
       SNAPSHOT that is dropped, or ignored during the reset, leaves STATUS,
       ``TAP_I`` and ``TAP_Q`` at the previous snapshot. When the
       core leaves reset and MODIFIED is 0, the fabric applies its registers
       again on its own (a pending APPLY included), and APPLY_PENDING shows
       it. When MODIFIED is 1, nothing is loaded, CORE_CONFIGURED stays 0 and the
       registers stay writable until APPLY. An APPLY written while the core
       is in reset waits, pending, until the core leaves reset. The reload
       request reaches the core at most 32 core cycles after release, and
       pairs before its load slot use the zero configuration. A
       configuration write that meets the automatic reload in the same cycle
       wins: MODIFIED is set and no reload happens.
   * - ``hrst_n`` alone
     - No transfer is accepted while it lasts, ``ahb_hreadyout`` is 1,
       ``ahb_hresp`` and ``ahb_hrdata`` are 0, and a transfer in the first
       cycle after it is served. All registers return to their reset values
       and MODIFIED is 1. The core keeps running on the configuration it has,
       including a load that it had already started. A load slot that
       starts between the ``hclk`` edge before the first edge of the reset
       and four core cycles after the first edge of the reset may or may not
       take a pending apply. A later one does not. A pending apply or
       snapshot is dropped, and the reset discards a snapshot that software
       has not read. A
       transfer whose data phase ends at the first edge of the reset has no
       effect.
   * - both
     - Both of the above. The core runs with a zero configuration until
       software writes and applies one.

Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles and ``hrst_n`` low for 4
``hclk`` cycles. A shorter reset is not supported.
