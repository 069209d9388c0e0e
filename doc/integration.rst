==============================
Agadir-CPM integration notes
==============================

.. sectnum::

Block
=====

Agadir-CPM is delivered as one flat hard block, ``agadir_cpm``, for ASAP7.
The modem carries one instance. Its ports, registers and transfer rules are
given in *Agadir-CPM interface* (doc/interface.rst), and its function in
*Agadir-CPM carrier-phase measurement* (doc/spec.rst). The block is not yet
signed off; the figures below are those of the latest placement and are
marked as estimates where they rest on the abstract SRAM model.

Outline and pins
================

The outline is the exact 1.6:1 rectangle that the scanned netlist gives at
56% starting utilization. The current figures are listed below.

=======================  ===========================
Item                     Value
=======================  ===========================
die                      237.600 x 148.500 um
core                     233.280 x 144.180 um
signal routing layers    M2 to M7
supply layers            M8 and M9, pins on M9
=======================  ===========================

The pins are placed by edge, as listed below. The streams face their
neighbours: the PRS front end abuts the west edge, and the measurements leave
east towards the positioning DSP.

=====================================================  ======
Ports                                                  Edge
=====================================================  ======
``chan_valid``, ``chan_ready``, ``chan_data``          west
``meas_valid``, ``meas_ready``, ``meas_data``          east
``reg_*``, ``clk``, ``ctrl_clk``, ``rst_n``,           south
``ctrl_rst_n``, ``scan_*``
=====================================================  ======

Clocks and resets
=================

``clk`` (983.04 MHz) and ``ctrl_clk`` (245.76 MHz) are asynchronous, and both
must run during reset. Each reset input is asynchronous, active low, and must
be held low for at least 8 ``ctrl_clk`` cycles. The block synchronizes each
reset in its own domain, so the two resets need no sequencing.

Port timing
===========

The block was constrained with the budgets below, counted from the mean
clock arrival at the port registers. Each port is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and loaded with 5 fF.

=============  ==============  ==============
Ports          Input           Output
=============  ==============  ==============
``chan_*``     410 ps          410 ps
``meas_*``     510 ps          510 ps
``reg_*``      1.8 ns          1.8 ns
=============  ==============  ==============

``rst_n`` and ``ctrl_rst_n`` are bounded by one period of their own clock and
carry no hold check. ``scan_en`` must be 0 in functional operation.

Test
====

Every flip-flop is a scan flip-flop, stitched into eight chains by location.
Chain 0 runs on ``ctrl_clk`` (``scan_in[0]`` to ``scan_out[0]``) and chains
1 to 7 on ``clk``. The ASAP7 scan flip-flop has only an inverting output, so
the data inverts at every stage of a chain. Shift runs both clocks at
100 MHz with ``scan_en`` high, which opens every clock gate and blocks the
SRAM chip enables. The SRAMs are not in the chains.

SRAM model
==========

The eight macros are ``fakeram_256x64``, whose timing view is typical only
and whose figures are placeholders. Every timing and power figure that
involves the macros is an estimate until a real memory replaces them. The
project's simulation model overwrites on a write and returns the old word on
the same cycle (read first).
