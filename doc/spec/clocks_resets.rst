..
   ----------------------------------------------------------------------------
   clocks_resets.rst : clocks, test modes, resets and crossings
   ----------------------------------------------------------------------------

Clocks, resets and crossings
============================

Clocks
------

The block has four mutually asynchronous clocks, listed in the following
table. Their SDC clock names equal their port names, and no generated or divided
clock is created. The slower stages run on clock enables, and register banks
that are idle most cycles sit behind ``dfe_clock_gate``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Enters
     - Path to the flip-flops
   * - clk_mod
     - 0.8889 ns (1.125 GHz)
     - modulator's divider
     - notch inner corner
     - ``u_occ_mod``, then the clk_mod tree
   * - clk_dsp
     - 1.0173 ns (983.04 MHz)
     - baseband PLL
     - east edge
     - ``u_occ_dsp``, then the clk_dsp tree
   * - hclk
     - 2.5 ns (400 MHz)
     - SoC fabric
     - north edge
     - ``u_hclk_mux``, then the hclk tree
   * - scan_clk
     - 10 ns (100 MHz)
     - test port
     - north edge
     - through the two OCCs and ``u_hclk_mux``

The selecting cell ``dfe_clock_mux`` is one ``AO22x2_ASAP7_75t_R``
(``u_cell``), because ASAP7 has no two-input clock multiplexer. Its select
complement comes from ``INVx1_ASAP7_75t_R`` (``u_select_inv``), which is off
the clock path. ``dfe_clock_gate`` is one ``ICGx1_ASAP7_75t_R`` (``u_icg``)
with its SE pin on scan_en, so that every gated bank shifts (the OCC gates
also wait for a synchronized copy, as given below). ``u_hclk_mux`` is
a ``dfe_clock_mux`` that gives the hclk flip-flops scan_clk whenever test_mode
is 1. The floorplan gives the OCC and mux cells SLVT.

Uncertainty and variation
-------------------------

The specification sets the setup uncertainty of every clock at 3% of its
period and the hold uncertainty at 8 ps. Every corner also carries 5% on-chip
variation (early 0.95, late 1.05 on cells and wires), and the SRAM cells carry
10%, because their timing model is typical only. The part of each period that
is left for logic, skew and clock variation is given in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Left for logic and skew (ps)
   * - clk_mod
     - 888.9
     - 26.7
     - 8
     - 862.2
   * - clk_dsp
     - 1017.3
     - 30.5
     - 8
     - 986.7
   * - hclk
     - 2500.0
     - 75.0
     - 8
     - 2425.0
   * - scan_clk
     - 10000.0
     - 300.0
     - 8
     - 9700.0

Synthesis maps the clk_mod logic at 700 ps, 189 ps short of the period. That
keeps room for the uncertainty, the tree's skew, the variation on the clock
paths and the hold buffers that come after the tree (run 03 in the run
records). The clk_dsp and hclk logic is mapped at its period.

Insertion delay and skew
------------------------

The insertion delay of clk_mod and clk_dsp, from the clock port to every
register and SRAM clock pin behind the OCC, must be at most 350 ps at SS,
because the modulator launches its data with a latency matched to it. The
skew across the same pins must be at most 80 ps. The budget gives 70 ps to the
OCC, 250 ps to the tree and leaves 30 ps. The OCC's functional path is
therefore exactly one selecting cell and one clock gate, and the tree is built
of SLVT buffers from a root beside the pin.

The budget and the figures of run 15 are given in the following table. They
are late arrivals of the rising edge with extracted parasitics and the
variation above. The OCC, tree and total figures come from
``scripts/clock_report.tcl`` on the final database, the OCC figure at the
clock gate's output. The selecting cell's share comes from
``scripts/clocking_report.tcl`` on the same database with the func SDC.

.. list-table::
   :header-rows: 1

   * - Quantity (ps)
     - Budget at SS
     - clk_mod SS
     - clk_dsp SS
     - clk_mod FF
     - clk_dsp FF
   * - OCC, port to clock gate output
     - 70
     - 99.2
     - 94.9
     - 51.8
     - 49.8
   * - of which the selecting cell
     - 
     - 34.9
     - 34.1
     - 20.0
     - 19.8
   * - Tree, gate output to the latest pin
     - 250
     - 192.0
     - 174.6
     - 127.4
     - 115.6
   * - Insertion, port to the latest pin
     - 350
     - 291.2
     - 269.5
     - 185.1
     - 172.0
   * - Margin
     - 30
     - 58.8
     - 80.5
     - 
     - 
   * - Skew
     - 80
     - 23.0
     - 30.5
     - 28.4
     - 27.9

The OCC takes 25 to 29 ps more than its share, and two thirds of its delay is
the clock gate. The tree takes 58 ps (clk_mod) and 75 ps (clk_dsp) less than
its share, so the insertion keeps 58 ps of margin or more. At FF the latest
pins of both clocks are the OCC's control flip-flops, which are not behind
the clock gate, so there the insertion is more than the OCC and the tree
together. hclk has no limit of its own. In run 15 it left ``u_hclk_mux``
51.1 ps after its port and reached its flip-flops 187.5 to 195.1 ps after the
port at SS (skew 7.6 ps), and 113.4 to 123.0 ps at FF (skew 9.5 ps), as
``scripts/clocking_report.tcl`` gives them.

The OCC's own control flip-flops run on the raw clock ahead of the OCC, so
they are not sinks of its tree. They exchange data only with their own OCC's
cells and the test ports, never with the modulator. Their clock arrives
282.3 to 282.6 ps (clk_mod) and 259.4 to 259.9 ps (clk_dsp) after the port at
SS in run 15, and the insertion and skew figures above include them.

The data ports are budgeted from the mean clock arrival at the registers of
their clock (the SDC's reference pin). That mean is the latency that the
modulator's launch must match. The sign-off run of run 15 measured it,
midway between early and late arrival, as given in the following table. The
offsets of the port registers were measured on run 15 with
``scripts/clocking_report.tcl``, from that script's own mean at SS, which
equals the sign-off run's to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at SS (ps)
     - Mean arrival at TT (ps)
     - Mean arrival at FF (ps)
     - Largest offset of a port register from the mean at SS (ps)
   * - clk_mod
     - 258.5
     - 191.4
     - 156.2
     - 5.2
   * - clk_dsp
     - 227.8
     - 171.0
     - 141.0
     - 3.8
   * - hclk
     - 177.2
     - 132.6
     - 109.3
     - 3.5

Modes
-----

The three modes are set by the test ports as given in the following table. The
func and shift SDCs hold test_mode and scan_en by case analysis, and the
capture SDC holds test_mode only, so that it times scan_en. In functional
operation test_mode, scan_en and test_occ_sel are 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk_mod and clk_dsp flip-flops
     - hclk flip-flops
   * - func
     - 0
     - 0
     - functional clock
     - hclk
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - two functional pulses on the domain chosen by test_occ_sel, none on
       the other
     - scan_clk

Because only one OCC fires per capture, paths between clk_mod and clk_dsp are
never exercised in capture. They keep the same bound as in func.

On-chip clock controllers
-------------------------

Each fast clock passes through its own ``dfe_occ`` beside its pin. scan_en
passes a two-stage ``dfe_sync`` on the raw clock (``u_scan_en_sync``, cleared
while test_mode is 0), whose output ``scan_en_sync`` is the synchronized
scan_en. The signals of the clock path are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pin
     - Driven by
   * - select of the clock cell (1 for scan_clk)
     - ``test_mode & (scan_en | scan_en_sync)``
   * - enable of the clock gate
     - ``~test_mode | pulse``
   * - SE of the clock gate
     - ``scan_en & scan_en_sync``

In func the gate is always open, and in shift it passes scan_clk. The OCC's
control flip-flops run on the raw functional clock in every mode and are not
scanned.

A capture request is the fall of scan_en while test_mode is 1. The request is
taken on the edge after the synchronized scan_en falls, but only in the OCC
that test_occ_sel selects (0 for clk_mod, 1 for clk_dsp). A 5-bit counter
then waits 16 functional cycles and opens the gate for exactly two. The other
OCC passes no pulse.

The pulse times follow from the edges of the functional clock after the fall
of scan_en. The synchronizer passes the fall on the second edge, or on the
third if its first stage resolves late. The request loads the counter on the
next edge, the pulse flip-flop rises one edge after the count reaches 16, and
the clock gate passes the next two rising edges. These are the 20th and 21st
edges after the fall, or the 21st and 22nd. The first pulse therefore leaves
the OCC 19 to 21 functional periods after scan_en falls, the second follows
one period later, and the second has ended 22.5 periods after the fall at the
latest.

The 16-cycle wait gives scan_en time to reach every scan flip-flop and every
clock-gate SE pin before the first pulse. The capture SDC bounds scan_en by
one scan_clk period (10 ns) from its launching edge to every SE pin and OCC
synchronizer on clk_mod and clk_dsp, well inside the 19 periods (16.9 ns on
clk_mod) before the first pulse. In run 15 scan_en reached its last SE pin
1.76 ns after the port at SS, with 2.93 ns of slack against the bound
(``scripts/clocking_report.tcl``, which leaves out the spare flip-flops,
whose SE pins are tied low).

The clock cell switches in both directions behind a closed gate, so no partial
pulse reaches the tree. When scan_en falls, SE falls with it and closes the
gate while scan_clk is low, and the select returns to the functional clock
only after the synchronized scan_en has fallen. When scan_en rises, the select
changes to scan_clk at once, and SE rises two or three functional edges later
with the synchronized scan_en. The gate therefore opens while the cell passes
scan_clk, which is still low. A scan_clk pulse that rises before the gate has
opened is blocked whole, because the gate's latch holds while its clock is
high.

The tester must keep to the following rules in shift and capture:

- clk_mod and clk_dsp run throughout, because each gate opens for shift and
  each capture request is taken through the synchronized scan_en.
- scan_en changes only while scan_clk is low.
- The first scan_clk rise after scan_en rises comes at least four periods of
  the slower of clk_mod and clk_dsp later (4.1 ns at the nominal clocks), so
  that both gates have opened. A tester that drives scan_en on the scan_clk
  fall at 100 MHz meets this.
- test_occ_sel is set during shift and held until the next shift starts.
- The next shift starts no earlier than 23 functional periods after scan_en
  falls (20.4 ns for clk_mod, 23.4 ns for clk_dsp), so that the second pulse
  has ended.

``scripts/occ_sim/run.sh`` checks each OCC in Icarus at the nominal clock
frequencies. It counts the pulses on both OCC outputs from each scan_en rise
on, and checks their spacing, their width, the wait, the two pulses per
capture request and the scan_clk pulses in shift, with none before the first
scan_clk rise. It runs on the cells without delays and on a copy with the
select 60 ps late, in which scan_en rises from 100 ps before to 10 ps after a
functional clock rise in 5 ps steps. ``--broken wait``, ``--broken pulses``
and ``--broken gate_se`` run the same checks on a copy with the wait, the
pulse count or the gate's SE (back on scan_en alone) changed, which must fail.
Run on the RTL of run 15, it gave exactly two pulses on the selected OCC and
none on the other for each of the four capture requests, the first 19.6 to
20.0 periods after the fall, and no pulse before the first scan_clk rise at
any of the 23 offsets, with and without the late select. The first scan_clk
pulse passed whole from 2.18 ns (clk_mod) and 2.43 ns (clk_dsp) after the
scan_en rise, at the worst synchronizer phase. The three broken copies
failed.

Resets
------

Each domain has its own active-low reset. rst_mod_n and rst_dsp_n assert
asynchronously and are released through ``dfe_reset_sync``, whose two
asynchronously cleared stages (``sync_stage``) are followed by two plain
flip-flops on the same clock. Every synchronous reset in the domain is driven
from the second of those, so that a reset never asserts between two clock
edges. Without them the asynchronous assertion could reach a write enable and
an address register on different sides of one edge and corrupt a coefficient.
The domain's reset therefore asserts on the second or third edge after the port
falls (the third when the clear lands too close to an edge for the first
plain stage to see it). It goes low on the fourth or fifth edge after the port
rises, so the release edge R (the first edge that samples it low) is the fifth
or sixth. Apart from the reset synchronizers every register takes its reset
synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.
Datapath registers have no reset. In test_mode the synchronizer is bypassed
and the port drives the domain's reset directly.

hresetn is released in step with hclk, as AHB-Lite requires, so the AHB slave
and the register file take it directly as a synchronous reset, timed as an
hclk input. A transfer in the first cycle after its release is accepted. Each
fast domain also takes a two-stage synchronized copy of hresetn, from which it
loads the configuration defaults.

The minimum reset widths are 8 hclk cycles for hresetn and 8 cycles of the
domain's own clock for rst_mod_n and rst_dsp_n, with the clock running. These
widths let every handshake settle within the reset.

What a reset of one domain alone does is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect when asserted alone
   * - rst_mod_n
     - Clears the sample valid bits, the taps and the FIFO write side, and
       forces the modulator input to zero, so samples are dropped. The FIFO
       read side and the channel filter's input phase are flushed through a
       synchronized copy. CANCEL keeps its value in both hclk and clk_mod,
       and a CANCEL word that crosses during the reset is taken as usual.
       STATUS[0] is set, and CANCEL and TAPk accesses end with ERROR. After
       the release, hclk sends the CANCEL word again.
   * - rst_dsp_n
     - Clears the channel filter and the FIFO read side, and holds
       out_valid low. out_i and out_q have no reset and keep their last
       value. The FIFO write side is flushed through a synchronized copy.
       CTRL keeps its value in both hclk and clk_dsp, and a CTRL word that
       crosses during the reset is taken as usual. The coefficient banks keep
       their contents. STATUS[1] is set, and CTRL and COEF accesses end with
       ERROR. After the release, hclk sends the CTRL word again, and the
       engines restart at phase 0 if HOLD is 0.
   * - hresetn
     - Restores the register defaults (filter held, taps adapting, STEP 8).
       clk_mod and clk_dsp load the same defaults from their own synchronized
       copies of hresetn, on the third or fourth edge of their own clock after
       it falls. The data path keeps running. After the release, hclk sends
       both words again.

Clock-domain crossings
----------------------

Every crossing uses one of three schemes: a Gray-coded FIFO, a request and
acknowledge handshake on a holding register, or a synchronized level. Every
synchronizer is a ``dfe_sync`` whose first stage takes exactly one foreign
signal and feeds only the next stage. Its stages keep the name ``sync_stage``
so that scan insertion leaves them out. The crossings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Crossing
     - Scheme
     - Qualifier
   * - FIFO words, clk_mod to clk_dsp
     - Gray FIFO
     - Gray pointers through ``dfe_sync``, in ``dfe_async_fifo``
   * - FIFO reset flush, each way
     - synchronized level
     - each side's reset through ``dfe_sync`` to the other
   * - CANCEL word, hclk to clk_mod
     - handshake
     - request toggle through ``dfe_sync``, acknowledge toggle back
   * - CTRL word, hclk to clk_dsp
     - handshake
     - as CANCEL
   * - COEF word and its result, hclk to clk_dsp and back
     - handshake
     - as CANCEL, the result bit is taken on hclk when the acknowledge changes
   * - tap snapshot, clk_mod to hclk
     - handshake
     - request toggle from clk_mod, acknowledge toggle from hclk
   * - fast-domain reset state, to hclk
     - synchronized level
     - a flag on hclk set by the port reset, and the domain's own reset, each
       through ``dfe_sync``
   * - hresetn, to clk_mod and clk_dsp
     - synchronized level
     - ``dfe_sync`` in ``dfe_mod_config`` and ``dfe_dsp_config``
   * - scan_en, to each OCC
     - synchronized level
     - ``dfe_sync`` on the raw functional clock, whose output also drives the
       OCC gate's SE pin on scan_clk in shift

Every crossing path has ``set_max_delay -ignore_clock_latency`` of one
destination period and ``set_false_path -hold``, in all three modes.

The handshakes follow the rules below.

- The sender loads its holding register and flips its request on the same
  edge, and only when the previous acknowledge has returned. The word is then
  stable until the receiver has taken it. A CTRL or CANCEL write that finds the
  handshake busy waits with HREADYOUT low.
- The receiver takes the whole word on the edge after its synchronized request
  changes, and its acknowledge is the flip-flop that records the last request
  seen. That flip-flop follows the synchronizer in every cycle, in reset too,
  so the two ends stay in step whichever side is reset.
- The CTRL and CANCEL receivers take every word that they acknowledge, in
  their own domain's reset too, and only the synchronized hresetn returns
  their copy to its reset value. A word lands 3 to 4 domain edges after hclk
  registers it. That is before the release of any reset that falls after the
  hclk edge, because the release edge R is the fifth or sixth after the port
  rises. A CTRL or CANCEL write that ends OKAY therefore governs its domain
  from the release on.
- hclk sends the whole CTRL and CANCEL words again after hresetn ends and
  after it sees a fast domain leave reset. The resend carries the value that
  reads back, which the domain already holds.
- The request toggles are cleared only by hresetn, on hclk directly and in the
  fast domains through their synchronized copies. A clear while a request is
  in flight can make the receiver take the same stable word once more, which
  changes nothing, and the minimum hresetn width lets that settle.
- clk_dsp writes a coefficient only while its engines are held and not in
  reset, and otherwise refuses it, so a write while running ends with ERROR
  even if the hold bit on hclk were stale.
- The tap sender in clk_mod starts a new snapshot as soon as the previous one
  is acknowledged, so the hclk copy is refreshed continuously. A TAPk read
  waits for the second refresh of the copy after its address phase. The first
  may carry a snapshot taken before the address phase, but the second carries
  the snapshot that clk_mod takes after the first has been acknowledged.

The wait of a TAPk read follows from the refresh period of the tap copy. The
copy is loaded, and the acknowledge flips, on one hclk edge. clk_mod passes the
acknowledge through two stages and takes the next snapshot on the following
edge, 1.78 to 2.67 ns later. hclk samples the new request on its next edge and
loads the copy two edges after that. The period is therefore 3 hclk cycles when
the snapshot falls within 2.5 ns of the load and 4 otherwise. At the nominal
clocks a period of 4 is always followed by one of 3, because the clk_mod phase
moves back by 0.22 ns in every 4-cycle period. A read whose address phase is
sampled on edge A sees the first refresh 1 to 4 cycles later and the second
one period after that, and it ends one cycle after the second. A first refresh
4 cycles after A ends a period of 4, so the next period is 3, and the read has
5 to 8 wait states. A synchronizer stage that resolves one edge late adds one
cycle of its own clock. That lengthens a period to at most 5 and the read to at
most 11 wait states, which is the bound that the interface document gives.

The reset state of each fast domain reaches hclk by two paths. A flag on hclk,
set asynchronously by the port reset, covers the assertion even before the
domain's own reset has been re-timed. The flag feeds only its synchronizer,
because an asynchronously set flip-flop that drove the transfer state, HREADYOUT
and HRESP directly could leave them disagreeing after one edge. The domain's own
reset, synchronized to hclk, covers the release, so hclk never sees the domain
out of reset before it is. Every access to a fast-domain register waits three
cycles, so that a reset that began before its address phase has reached the
synchronized view before the transfer can end.

The timing windows above allow for a synchronizer stage that resolves one edge
late. In RTL simulation the first stage of every ``dfe_sync`` sees its input
through a net delay of 0.4 ns, and ``dfe_reset_sync`` sees its port reset the
same way, so a change that arrives less than 0.4 ns before an edge is taken on
the next one. Which transfers are late depends on the clock phases, which the
testbench derives from its ``+seed`` plusarg, and a run is therefore
repeatable. Synthesis ignores net delays, and the netlist is identical with
and without them. In gate-level simulation every crossing takes the early end
of its window. The testbench run ``test=iq_swap`` places 24 CTRL writes so that
a sample is loaded on edge 3, 4 or 5 of the IQ_SWAP window, and it prints how
many of the samples on edge 4 showed the old setting and how many the new one.
