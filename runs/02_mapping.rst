==============================
Mapping script and constraints
==============================

We map each unit on its own to the ASAP7 LVT library at the slow corner and flatten the netlist afterwards
(``flow/synth.tcl``), so every cell name starts with its top-level instance and no register is shared between
lanes. Flip-flops keep their register names, and Yosys adds a clock gate for every group of four or more registers
with one enable. The full top takes about 70 s. This record covers the choice of the ABC script, the timing at
synthesis and the first runs of the early sign-off check. The cell counts by unit are in the first synthesis record.

Mapping script
==============

The sign-off tool's notes on ASAP7 at 20,000 cells warn that the mapping decides the clock, so we compared three ABC
scripts on ``jerez_fft`` alone, the largest unit, timed at SS with ideal wires and a 5% late derate. All three use no
adder map and a Kogge-Stone carry network.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 16

   * - ABC script
     - Cells
     - Area (um2)
     - Worst slack (ps)
   * - Yosys default with ``-D 909`` (kept)
     - 19,554
     - 2,812
     - 182
   * - ORFS speed script
     - 26,027
     - 3,406
     - 239
   * - ORFS area script, which maps for delay
     - 30,956
     - 3,825
     - 332

We kept the default script. It meets the clock at synthesis with 180 ps to spare, and the FFT does not scale down
with one sub-band disabled, so its extra area would come straight out of the partial-load power ratio. If placement
shows FFT paths short of time, the speed script is the next step. A MAC lane alone has 270 ps of slack with the
default script.

Timing at synthesis
===================

At the top level every setup miss is a high-fanout net that nothing has buffered yet, for example::

    29  123.2 1413.0  712.5  712.5 ^ ingest.write_index[6]$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)
    25  120.9  939.1 1198.8 1911.4 v ingest._1_/Y (INVx1_ASAP7_75t_L)
    66  324.5 1882.2  908.7  988.5 ^ spectrum._152_/Y (XOR2x2_ASAP7_75t_L)

The XOR output drives the write masks of two spectrum banks (64 pins). These nets are left to ``repair_design`` after
placement, and the placed and repaired database (``6_detail.odb``) reads 70.8 ps of setup slack at SS with estimated
wires and ideal clocks. The hold misses at synthesis (12 ps) are inputs captured straight into their port registers
with a minimum input delay of zero, which hold repair fixes with a buffer.

Constraints
===========

The first ``signoff run --early`` on the netlist failed ``sdc`` because neither the locked limits nor our
configuration named the port driver and load, and because shift mode gave the ports delays that no limit covered::

    fail driver/func: apb_addr[10], apb_addr[11], apb_addr[2] and 72 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail input_delay/shift: apb_addr[10], apb_addr[11], apb_addr[2] and 41 more: no [[timing.port]] gives input_ns

We added the driver, the 3 fF load and a 3 ns budget for every port in shift mode to ``signoff/jerez_bis.toml``. On
the placed database (``4_place.odb``, chains stitched) the scan ports then failed ``constrained`` in functional mode,
and the false paths that we had put on them matched no path, because a port without a delay starts or ends no path::

    fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
    fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at constraints/func.sdc:68, set_false_path at constraints/func.sdc:69

The scan ports now keep a budget on their chain's clock in functional mode too, and the false paths are gone.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Early check on ``4_place.odb``
     - Before
     - After
   * - ``sdc``
     - 15 of 21
     - 21 of 21
   * - ``constrained``
     - 17 of 19
     - 19 of 19
   * - ``exceptions``
     - 2 of 3
     - 3 of 3

The ``crossings`` check passes in both modes on a database written from the netlist and on the placed database,
with the synchronizer, held-data and reset entries now in ``signoff/jerez_bis.toml``.
