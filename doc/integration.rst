Barasat-JPE integration notes
=============================

These notes are for the chip team that places ``barasat_jpe`` on the die. The ports and
registers themselves are specified in the Barasat-JPE interface document.

Block and pins
--------------

The block is a landscape rectangle of about 593 x 457 um (die of the placed top, see the
run records). The ingest stream enters on the west edge together with ``core_clk`` and ``core_rst_n``
at mid-height. The send and return links leave on the east edge toward the NIC, with each
slice's link pins in a 110 um band beside that slice. The return stream, the register
port, ``reg_clk``, ``reg_rst_n`` and the scan ports are on the south edge, next to the
interaction unit. Signals route on M1 to M7. M8 and M9 carry power only, and the block
expects VDD and VSS bumps on a 50 um checkerboard over it.

Clocks
------

``core_clk`` runs at 1.0 GHz and ``reg_clk`` at 100 MHz, asynchronous to each other.
The block's clock tree is built to about 560 ps from the ``core_clk`` pin to every flop
and macro clock pin, never more than 600 ps, so that the chip's clock spine can balance it
with the embedding lookup engine and the NIC at 600 ps. Port delays are stated against the
mean clock arrival at the block's registers, so a neighbour clocked at the spine's latency
sees the budgets below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the block
   * - ``in_*``
     - 450 ps input
   * - ``sndS_*``
     - 500 ps output
   * - ``retS_*``
     - 450 ps input
   * - ``out_*``
     - 350 ps output
   * - ``csr_*``
     - 4 ns of the 10 ns ``reg_clk`` period

The scan shift mode runs both clocks at 10 ns with ``scan_en`` held at 1. The eight top
chains run from ``scan_in[i]`` to ``scan_out[i]``, and chain ``2s + k`` passes through
chain ``k`` of slice ``s``.

Resets and enable
-----------------

Both resets are asynchronous in assertion and must be held for eight cycles of their
clock with the clock running. A core reset alone drops every link ``ready`` and clears the
link credits, so the NIC and the return partners must forget their credits while ``ready``
is 0. The feature map survives a core reset. ``CTRL.ENABLE`` may be cleared only while
the return stream waits between vectors, as the interface document states.

Views
-----

The hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC) are built by the
Makefile once the layout is routed. In this state of the design only the placed
databases and the slice's abstract and timing views from placement exist, and they are
not for integration.
