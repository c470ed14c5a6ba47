..
   ----------------------------------------------------------------------------
   interface.rst : ports, AHB-Lite behaviour and register map
   ----------------------------------------------------------------------------

=========================
Monal-DFE interface
=========================

.. sectnum::
   :depth: 2

Monal-DFE has four interfaces: the modulator input on clk_mod, the baseband
output on clk_dsp, a 32-bit AHB-Lite slave on hclk and the test port on
scan_clk. The four clocks are mutually asynchronous. Every register that
software sees is held on hclk. Values that act in a fast domain are copied to
it by a request and acknowledge handshake, and the taps are copied back the
same way, so what the AHB port shows is always a complete word from one edge of
the other clock. This document gives what is seen at the ports and registers,
exactly enough to verify the block from it.

Ports
=====

The ports are listed in the following table. Input budgets are the time after
the named clock's edge at the port within which the input is valid. Output
budgets are the external delay that the output must leave before the next
edge. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir.
     - Width
     - Clock
     - Timing budget and use
   * - ``clk_mod``
     - in
     - 1
     - 
     - 1.125 GHz (0.8889 ns), from the modulator's divider
   * - ``rst_mod_n``
     - in
     - 1
     - async
     - active low, asserted asynchronously, low for at least 8 clk_mod cycles
   * - ``mod_i0``, ``mod_q0``, ``mod_i1``, ``mod_q1``
     - in
     - 4 each
     - clk_mod
     - valid 60 ps to 310 ps after the clock, signed, sample 0 is the earlier
   * - ``clk_dsp``
     - in
     - 1
     - 
     - 983.04 MHz (1.0173 ns), from the baseband PLL
   * - ``rst_dsp_n``
     - in
     - 1
     - async
     - active low, asserted asynchronously, low for at least 8 clk_dsp cycles
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - clk_dsp
     - output delay 460 ps, signed
   * - ``out_valid``
     - out
     - 1
     - clk_dsp
     - output delay 460 ps, high for one cycle per output sample, low in reset
   * - ``hclk``
     - in
     - 1
     - 
     - 400 MHz (2.5 ns), SoC fabric
   * - ``hresetn``
     - in
     - 1
     - hclk
     - input delay 1250 ps, synchronous, low for at least 8 hclk cycles
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 
     - hclk
     - input delay 1250 ps
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - hclk
     - output delay 1250 ps, driven from flip-flops
   * - ``scan_clk``
     - in
     - 1
     - 
     - 100 MHz (10 ns), test clock
   * - ``test_mode``, ``scan_en``, ``test_occ_sel``
     - in
     - 1 each
     - scan_clk
     - input delay 5 ns, held at 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan_clk
     - input delay 5 ns
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan_clk
     - output delay 5 ns, 0 until the chains are stitched

The clock frequencies in the table are nominal, and the figures in this
document hold at them. clk_mod and clk_dsp may run slower as long as clk_dsp
stays above 13/16 of the clk_mod frequency, because the channel filter needs
13 clk_dsp cycles for the four words that arrive in 16 clk_mod cycles, and as
long as each stays at least twice as fast as hclk, so that a fast domain sees
every hresetn pulse and every handshake toggle. hclk may run at 50 to 400
MHz.

Each output sample is presented on ``out_i`` and ``out_q`` in the cycle in
which ``out_valid`` is high. The two buses are loaded on the clk_dsp edge that
raises ``out_valid`` and hold their value until the next such edge. The one
exception is the edge at which a hold, a FIFO flush after rst_mod_n or a
clk_dsp reset discards an output that was due. On that edge the buses take the
discarded output while ``out_valid`` stays low. They have no reset, so
rst_dsp_n leaves them at their last value, and they are undefined after
power-up until the first strobe. A testbench should compare them only while
``out_valid`` is high.

The test ports select the mode as given in the next table. The clock and reset
behaviour in each mode is part of the specification's clocking section.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the flip-flops
   * - func
     - 0
     - 0
     - clk_mod, clk_dsp and hclk
   * - shift
     - 1
     - 1
     - scan_clk everywhere
   * - capture
     - 1
     - 0
     - two functional pulses on the domain chosen by ``test_occ_sel``
       (0 for clk_mod, 1 for clk_dsp), scan_clk on the hclk flip-flops

AHB-Lite slave
==============

Transfers
---------

The slave samples an address phase at every rising edge of hclk at which it
has no transfer in progress. A transfer starts when ``ahb_hsel``,
``ahb_htrans[1]`` (NONSEQ or SEQ) and ``ahb_hready`` are all high at that edge.
IDLE and BUSY transfers, and any cycle with ``ahb_hsel`` low, get no wait
state and an OKAY response. Only word transfers are accepted
(``ahb_hsize`` = 3'b010). ``ahb_haddr[1:0]`` is ignored. Write data is sampled
in the first data-phase cycle and must stay valid until the transfer ends, as
AHB-Lite requires.

``ahb_hreadyout`` is low in every wait state and high otherwise, including
throughout hresetn and in the first cycle after it. ``ahb_hresp`` is high only
in the two cycles of an ERROR response: the first with ``ahb_hreadyout`` low
and the second with it high. The next address phase is sampled in the last
cycle of a response (the OKAY cycle or the second ERROR cycle). ``ahb_hrdata``
is valid in the OKAY cycle of a read and holds its last value otherwise. It is
loaded only on the edge that starts that cycle, so writes, ERROR responses,
idle cycles and hresetn leave it unchanged. It has no reset and is undefined
after power-up until the first read ends OKAY.

Wait states
-----------

The number of wait states depends on the register, as given in the following
table. A wait state is a data-phase cycle with ``ahb_hreadyout`` low before the
OKAY cycle or before the first ERROR cycle. Every access to a register of a fast
domain waits at least three cycles, so that a reset of that domain that began
before its address phase is seen before the transfer can end. The longer counts
hold at the nominal clock frequencies. A slower hclk keeps them within these
ranges, and a slower clk_mod or clk_dsp can lengthen them.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Access
     - Wait states
     - Notes
   * - ID, STATUS, unmapped addresses (read or write)
     - 1
     - never ERROR except for the size
   * - any address with ``ahb_hsize`` other than 3'b010
     - 1
     - then ERROR
   * - read of CTRL, CANCEL or COEF, write of a TAPk word
     - 3
     - ERROR while the domain is in reset
   * - write of CTRL or CANCEL, handshake free
     - 3
     - ERROR in reset or for a refused CTRL value
   * - write of CTRL or CANCEL, previous word still crossing
     - 3 to 6
     - waits for the acknowledge of the previous word or of the resend
   * - read of a TAPk word
     - 5 to 11
     - waits for the second refresh of the tap copy after the address phase
   * - write of COEF[n]
     - 7 to 10
     - waits until clk_dsp has written the bank or refused the write
   * - write of COEF[n] right after a CTRL write
     - 7 to 14
     - also waits until the CTRL word has been applied

A transfer that ends with ERROR because its domain is in reset, or because its
CTRL value is refused, gets 3 wait states when the cause is present at the
first decision (given under responses). When a reset begins during a longer
wait, the ERROR comes after no more wait states than that row's largest count.

Responses
---------

Every transfer ends OKAY except in the cases given in the following table,
which end with the two-cycle ERROR response. A transfer that ends with ERROR
changes no register other than BUS_ERROR (from release 2.1), which every ERROR
response sets. The only other exception is a COEF write cut short by a clk_dsp
reset, described in the section on collisions.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Registers affected
   * - ``ahb_hsize`` is not 3'b010
     - any address
   * - clk_dsp domain in reset (STATUS[1] set) at the decision
     - CTRL, COEF[n], read or write
   * - clk_mod domain in reset (STATUS[0] set) at the decision
     - CANCEL, TAPk_RE, TAPk_IM, read or write
   * - CTRL write with DECIM = 3
     - CTRL
   * - CTRL write whose DECIM differs from the value read back while HOLD
       reads 0
     - CTRL
   * - COEF write while HOLD reads 0
     - COEF[n]

The decision is taken in the last wait state, and again in each further wait
state of a transfer that waits for a crossing.

Register map
============

Summary
-------

The registers are listed in the following table. Addresses are byte addresses
within the slave's 4 KB window. Unmapped addresses read 0, ignore writes and
respond OKAY after one wait state. TAPk words exist only for k below
CANCEL_TAPS (3 in this build, 1 to 3 accepted), so the addresses from
0x010 + 8 * CANCEL_TAPS to 0x3FC are unmapped, as are 0x800 to 0xFFC.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
   * - 0x000
     - ID
     - RO
     - hclk
     - 0x4D44_4645
   * - 0x004
     - CTRL
     - RW
     - clk_dsp
     - 0x0000_0001
   * - 0x008
     - CANCEL
     - RW
     - clk_mod
     - 0x0000_0080
   * - 0x00C
     - STATUS
     - RO, [2] W1C from release 2.1
     - hclk
     - see STATUS
   * - 0x010 + 8k
     - TAPk_RE
     - RO
     - clk_mod
     - 0 after a clk_mod reset
   * - 0x014 + 8k
     - TAPk_IM
     - RO
     - clk_mod
     - 0 after a clk_mod reset
   * - 0x400 + 4n
     - COEF[n], n = 0 to 255
     - WO
     - clk_dsp
     - none (SRAM)

Writes to ID and STATUS are ignored and respond OKAY, except that from release
2.1 a STATUS write can clear BUS_ERROR. Writes to a TAPk word are
ignored and respond OKAY, or ERROR while clk_mod is in reset. Reads of COEF[n]
return 0, or ERROR while clk_dsp is in reset. Bits not listed below read 0 and
ignore writes.

CTRL (0x004)
------------

CTRL holds the channel filter's hold bit and decimation. The fields are given
in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - HOLD
     - 1
     - 1 holds the four engines, 0 runs them
   * - [2:1]
     - DECIM
     - 0
     - decimation 4 (0), 8 (1) or 16 (2), 3 is refused
   * - [3]
     - IQ_SWAP
     - 0
     - from release 1.1: 1 exchanges the two output parts, so that ``out_i``
       carries the channel filter's imaginary sum and ``out_q`` its real sum.
       In release 1.0.1 the bit reads 0 and ignores writes

HOLD and DECIM arrive in clk_dsp together, on one clk_dsp edge. The channel
filter samples DECIM when it is released, and a release restarts every engine
at phase 0 with an empty sample history. A write that would set DECIM to 3, or
change DECIM while HOLD reads 0, ends with ERROR and leaves CTRL unchanged.
Writing HOLD = 0 and a new DECIM in one transfer while HOLD reads 1 is allowed.

A CTRL write restarts the engines only when clk_dsp applies a change of HOLD
from 1 to 0. A write of HOLD = 0 with the same DECIM while HOLD already reads 0
ends OKAY and crosses like any other word, but it changes nothing in clk_dsp.
The engines run on and the output stream continues without a gap. A write of
HOLD = 1 followed by one of HOLD = 0 holds the engines for at least one clk_dsp
cycle, so it discards the outputs in the pipeline and restarts the engines at
phase 0. Counting clk_dsp edges as in the IQ_SWAP window below, after a write
that sets HOLD, outputs loaded on edges up to 4 come, one due on edge 5 may
come or be discarded, and none comes from edge 6 on.

IQ_SWAP (from release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

IQ_SWAP lets a channel whose mixing inverts the spectrum be corrected without a
new coefficient set. It crosses to clk_dsp in the CTRL word with HOLD and
DECIM, and is applied on the same clk_dsp edge as they are. It acts at the
output registers and nowhere else: latency, throughput, ports, port timing and
every other field and rule are as in release 1.0.1.

- Every output sample is either wholly swapped or wholly not. The output
  registers take the swapped or unswapped parts only on the edge that loads a
  sample (the edge after which ``out_valid`` is high), and between those edges
  each register holds its own value, whatever IQ_SWAP does.
- The output registers sample the old IQ_SWAP on the edge that applies the
  word, so the first sample with the new setting is the first one loaded after
  that edge.
- Count the rising edges of ``clk_dsp`` after the hclk edge that starts the
  write's OKAY cycle, the first edge after it being edge 1. The word is applied
  on edge 3 or edge 4. A sample loaded on edge 3 or earlier surely has the old
  setting, one loaded on edge 4 may have either, and one loaded on edge 5 or
  later surely has the new setting. With ``out_valid`` high after edge k, the
  sample was loaded on edge k.
- A CTRL write that changes only IQ_SWAP (HOLD 0 and the DECIM that reads back)
  while HOLD reads 0 ends OKAY, changes only IQ_SWAP in clk_dsp, and neither
  restarts the engines nor leaves a gap in the output stream. A write with
  HOLD 0 that changes DECIM while HOLD reads 0 is still refused with ERROR,
  and IQ_SWAP then keeps its value too. A write that sets HOLD changes IQ_SWAP
  with it, as in any other transfer.
- hresetn returns IQ_SWAP to 0 in the register and, from the synchronized
  hresetn, in clk_dsp with the other defaults. ``rst_dsp_n`` alone leaves the
  clk_dsp copy unchanged, as for HOLD and DECIM.

CANCEL (0x008)
--------------

CANCEL controls the image canceller's estimator. The fields are given in the
following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [0]
     - FREEZE
     - 0
     - 1 stops the tap updates, the taps keep their values
   * - [7:4]
     - STEP
     - 8
     - the update is scaled by 2^-STEP

FREEZE and STEP arrive in clk_mod together, on one clk_mod edge.

STATUS (0x00C)
--------------

STATUS shows the reset state of the fast domains as hclk sees it and, from
release 2.1, whether the slave has given an ERROR response since the flag was
last cleared. The fields are given in the following table.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Meaning
   * - [0]
     - MOD_RESET
     - RO
     - clk_mod domain in reset
   * - [1]
     - DSP_RESET
     - RO
     - clk_dsp domain in reset
   * - [2]
     - BUS_ERROR
     - W1C
     - from release 2.1: 1 after an ERROR response of the slave, 0 after
       hresetn. In release 2.0 the bit reads 0 and ignores writes

A STATUS read whose OKAY cycle starts on the fourth hclk edge after the port
reset falls, or later, returns the bit set. A read on the third edge may
return either value. The bit clears 2 to 6 hclk cycles after the port rises,
once the domain's own synchronized reset has ended, and it does not clear
before that. The same view, at the decision in the last wait state, decides
the ERROR responses of the domain's registers.

BUS_ERROR (from release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Behind a bridge that posts writes, a write is complete for the processor before
the slave answers, so the ERROR response of a refused CTRL, CANCEL or COEF write
never reaches the software. BUS_ERROR records every such response, so that a
sequence of writes can be checked with one STATUS read. It is an hclk register
on the hclk scan chain, and in capture mode it captures on scan_clk as the
other hclk flip-flops do. Ports, port timing, wait states and every other field
and rule are as in release 2.0.

- BUS_ERROR is set on the hclk edge on which ``ahb_hresp`` rises, which is the
  edge that starts the first cycle of an ERROR response. Every ERROR response
  sets it, whatever the address and the cause.
- A word write to STATUS that ends OKAY with ``ahb_hwdata[2]`` = 1 clears it
  on the edge that starts the write's OKAY cycle. A write with
  ``ahb_hwdata[2]`` = 0 changes nothing, and bits [1:0] ignore writes. The
  clear is taken from the slave's own transfer, so idle and BUSY cycles and
  cycles with ``ahb_hsel`` low clear nothing, whatever ``ahb_haddr`` and
  ``ahb_hwdata`` show.
- A STATUS read returns the flag as it stands on the edge that starts the
  read's OKAY cycle. Like every register, the flag reaches ``ahb_hrdata`` only
  on that edge.

The outcome where a set, a clear, a read and a reset meet is given in the
collisions table.

TAPk_RE and TAPk_IM (0x010 + 8k, 0x014 + 8k)
--------------------------------------------

Each word returns one 24-bit tap part with 23 fraction bits, sign-extended to
32 bits, so the range is -1 to 1 - 2^-23. The taps are 0 after a clk_mod reset
and stay 0 while FREEZE is 1. The copy that the slave reads is refreshed
every 3 or 4 hclk cycles at the nominal clocks (5 when a synchronizer resolves
late), and each refresh carries every tap from one clk_mod edge. A read waits
for the second refresh after its address phase, because the first may carry a
snapshot from before it. The second carries a snapshot that clk_mod takes
after the first refresh, so the value returned is the tap as it stood on a
clk_mod edge after the address phase and before the OKAY cycle.

COEF[n] (0x400 + 4n)
--------------------

COEF[n] loads coefficient h[n] of the channel filter into engine n mod 4 at
bank address n div 4. The fields are given in the following table. Both parts
are signed with 13 fraction bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [13:0]
     - RE
     - real part of h[n]
   * - [29:16]
     - IM
     - imaginary part of h[n]

A write is accepted only while the engines are held. The transfer waits until
clk_dsp has written the bank or refused the write, and a refused write ends
with ERROR. The coefficient banks have no reset and keep their contents through
every reset.

Crossings and their timing
==========================

A write to CTRL or CANCEL is registered on hclk on the edge that starts its
OKAY cycle, and a read issued after that cycle returns the new value. The word
then crosses to its domain and is applied there 3 to 4 cycles of that clock
after the same edge, whether or not the domain is in reset, so it acts at most
4 fast-clock cycles after the transfer ends. While it crosses, another write to
the same register waits. CTRL and CANCEL cross independently of each other.

A fast domain's own reset leaves its copy of CTRL or CANCEL unchanged. A write
whose OKAY cycle starts before the domain's port reset falls is therefore
applied before the release (the first edge at which the domain's reset is
sampled low, the fifth or sixth after the port rises), and the domain runs on
the written value from the release on. Each fast domain loads the reset
values (HOLD 1, DECIM 0, IQ_SWAP 0 from release 1.1, FREEZE 0, STEP 8) from its
own synchronized copy of hresetn, on the third or fourth edge of its own clock
after hresetn falls.

After hresetn ends, and again each time a fast domain leaves reset, the slave
sends the whole CTRL or CANCEL word to that domain once more. It carries the
value that reads back, which the domain already holds. After a fast-domain
reset the resend is registered on the hclk edge after the first one on which
a STATUS read returns the domain's bit clear, and the domain applies it 3 to 4
of its own cycles after that edge. A CTRL or CANCEL write that finds the
resend waiting takes its place.

A COEF write is sent only when no CTRL word is crossing, so it is judged
against the HOLD value that was last written. clk_dsp writes the bank with a
one-cycle strobe 3 to 4 clk_dsp cycles after the request.

Collisions and ordering
=======================

The following table gives the outcome wherever two requests meet on one
register or resource. Where it says that the order is free, a testbench must
accept every listed outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - COEF write while the engines read the banks
     - The engines read only while HOLD reads 0, and a COEF write sent then is
       refused with ERROR, so no bank is written while an engine reads it. A
       COEF write after a CTRL write that set HOLD to 1 waits until that word
       has been applied, and is then accepted. The result depends only on the
       HOLD value read back over AHB.
   * - CTRL write that releases the engines, then COEF write
     - The COEF write waits for the release to cross and then ends with
       ERROR. The bank is not written.
   * - Configuration write while the previous word to the same domain is
       crossing
     - The second write waits with ``ahb_hreadyout`` low until the first has
       been acknowledged. The fast domain applies both words, in order, each on
       one edge. No word is merged or lost.
   * - Back-to-back writes to one register
     - Both take effect in order. The first value is applied in the fast domain
       for at least one of its cycles before the second. The register reads
       back the second value from the second write's OKAY cycle.
   * - Writes to two fields
     - Fields of one register written in one transfer are applied on the same
       fast-clock edge. HOLD, DECIM and (from release 1.1) IQ_SWAP can't be
       split, nor FREEZE and STEP.
       A CTRL write and a CANCEL write act in different domains, and the order
       in which they take effect there is free.
   * - CTRL write that changes only IQ_SWAP while HOLD reads 0 (from
       release 1.1)
     - Ends OKAY. clk_dsp changes IQ_SWAP alone; the engines are not
       restarted and the output stream has no gap. Counting clk_dsp edges
       from the hclk edge that starts the OKAY cycle, samples loaded on edges
       up to 3 have the old setting, the sample loaded on edge 4 has either,
       and samples loaded on edge 5 and later have the new one. No sample is
       partly swapped.
   * - CTRL write that changes DECIM and IQ_SWAP while HOLD reads 0 (from
       release 1.1)
     - Ends with ERROR, as for any DECIM change while running, and leaves
       all of CTRL unchanged, IQ_SWAP included.
   * - Access while a domain is in reset
     - An access whose address phase is sampled while the domain's port reset
       is low ends with ERROR and changes nothing but BUS_ERROR (from release
       2.1). ID, STATUS and unmapped addresses are unaffected.
   * - Port reset falling while an access waits
     - The transfer ends with ERROR if the reset falls 3 or more hclk cycles
       before the edge that would start its OKAY cycle. Closer than that, it
       may end OKAY. A CTRL or CANCEL write that ends OKAY is applied 3 to 4
       domain cycles after its OKAY edge, in reset or not, so the domain runs
       on the written value from its release on, or from then if the release
       comes first. A COEF write that ends with ERROR because of a clk_dsp
       reset may or may not have written its coefficient, and writes no
       other.
   * - hresetn during a transfer
     - The transfer is abandoned and the registers return to their reset
       values. A COEF write that had been sent is written zero, one or two
       times, always with its own address and data. No other bank word
       changes.
   * - First access after hresetn ends
     - A transfer sampled at the first rising edge with hresetn high is
       accepted and behaves normally, against the reset values. A CTRL or
       CANCEL write there may wait up to 6 cycles for the resend's
       acknowledge.
   * - First access after rst_mod_n or rst_dsp_n ends
     - An access to the domain whose address phase is sampled 4 or more hclk
       cycles after the port rises completes normally. One sampled earlier may
       get ERROR. Once a STATUS read has returned the bit clear, every later
       access completes normally.
   * - TAPk read coherence
     - A TAPk read returns the tap as it stood on one clk_mod edge that lies
       between the read's address phase and its OKAY cycle. All taps in the
       copy come from the same edge, but two reads may see different edges. To
       read a consistent set, write FREEZE = 1 first. Every read whose
       address phase is sampled 4 or more hclk cycles after that write's OKAY
       cycle returns the frozen value exactly.
   * - TAPk read after a clk_mod reset
     - The snapshot is taken after the read's address phase, so it never
       shows a tap from before the reset. With FREEZE = 1 the read returns 0.
   * - FREEZE write against tap updates
     - The estimator's freeze input changes on one clk_mod edge, 3 to 4
       cycles after the write is registered, and the modulator path's section
       gives the last update that it lets through. That update lies at most
       10 clk_mod cycles after the write is registered, which is less than 4
       hclk cycles after the OKAY cycle.
   * - Set and clear of BUS_ERROR on one edge (from release 2.1)
     - The set wins, and BUS_ERROR is 1 after the edge.
   * - STATUS write with ``ahb_hsize`` other than 3'b010 and
       ``ahb_hwdata[2]`` = 1 (from release 2.1)
     - Ends with ERROR, sets BUS_ERROR and clears nothing.
   * - Idle or BUSY cycle, or cycle with ``ahb_hsel`` low, with
       ``ahb_haddr`` at 0x00C (from release 2.1)
     - Changes nothing. A write of 0x4 to 0x00C that another slave answers
       leaves BUS_ERROR set, and ``ahb_hrdata`` keeps its last value
       whatever BUS_ERROR holds.
   * - STATUS read right after an ERROR response (from release 2.1)
     - Returns BUS_ERROR = 1. The earliest address phase that the read can
       have is sampled in the second ERROR cycle, after the flag is set.
   * - STATUS read right after a clearing STATUS write (from release 2.1)
     - Returns BUS_ERROR = 0. The read's address phase is sampled in the
       write's OKAY cycle at the earliest, after the clearing edge. A
       transfer between the two that ends with ERROR sets the flag again.
   * - hresetn, rst_mod_n or rst_dsp_n and BUS_ERROR (from release 2.1)
     - hresetn clears BUS_ERROR on every edge that samples it low, and wins
       over a set on the same edge. rst_mod_n and rst_dsp_n leave it
       unchanged. The ERROR responses that a fast domain's reset causes set
       it like any other.
