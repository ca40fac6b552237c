==================================================
Astilbe-BSNA stream aligner: integration notes
==================================================

The aligner ``bsna_top`` is a hard block of 628 µm by 160 µm that sits
between the station's receive links and the beamformer adder chain. It takes
16 lanes of 64-bit words at 1.125 GHz, aligns them to the chip's reference
stream and gives 16 aligned lanes with one shared valid, start and BSN. It is
configured over a 16-bit register ring on its own clock. The behaviour at the
ports is given in the interface specification, and the implementation in the
specification.

1. Block
========

The block's outline and layers are listed below.

===================  ==================================================
Item                 Value
===================  ==================================================
Outline              628 µm by 160 µm, origin at the south-west
Signal layers        M1 to M7
Supply layers        M8 and M9 mesh, VDD and VSS, one domain
Cells as placed      134,020 (98,738 logic cells) and 32 SRAMs, stage_4
Kit                  ASAP7
===================  ==================================================

The block uses every metal layer over its area, so the chip routes nothing
across it. The supply mesh on M8 and M9 (straps 2 µm wide on a 6.25 µm
pitch) is fed at bumps over the block: VDD and VSS each on a 50 µm square
pitch, the VSS array half a pitch off in x and y, with pads of 16 µm. The
block keeps its static IR drop within 3% of the supply from those bumps,
2.2% in the top's grid and 0.8% in each partition's. A chip grid with
another bump plan must give the block at least the same feed. The SRAMs are
estimated at 96 mW for the 32 instances, from their typical-only view. The
static IR drop counts each SRAM at 3 mW or more (its own 1.56 to 1.69 mW
on the workload and 1.5 mW added), and the block at 165.9 mW, the top's
sign-off power of stage_4 with each slice at its own run's 32.79 mW.

2. Ports
========

The ports are grouped by interface below, with the edge and the layer on
which they lie. Lane i occupies bits 64i+63 to 64i of every 1024-bit bus and
bit i of every 16-bit bus, and lanes lie in lane order from west to east.
Pins on the north and south edges are on M5, on the M5 track grid; pins on
the west edge are on M4, from north to south in the order of the table, and
pins on the east edge are on M4, from south to north.

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 26 10

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
   * - Receive lanes
     - ``rx_valid[15:0]``, ``rx_sop[15:0]``, ``rx_eop[15:0]``,
       ``rx_data[1023:0]``, ``rx_bsn[1023:0]``
     - 2,096
     - north, x = 10 to 618 µm, lane order
     - M5
   * - Main clock
     - ``clk``
     - 1
     - north, centre (x = 314 µm)
     - M5
   * - Aligned output
     - ``out_valid``, ``out_sop``, ``out_bsn[63:0]``, ``out_data[1023:0]``,
       ``out_filler[15:0]``
     - 1,106
     - south, x = 160 to 468 µm, lane order
     - M5
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``,
       ``scan_in[60:40]``, ``scan_out[60:40]``, in bit order, each
       ``scan_in`` before its ``scan_out``
     - 84
     - west, y = 150 to 80 µm
     - M4
   * - Test, chains of ``u_slice2`` and ``u_slice3``
     - ``scan_in[39:20]``, ``scan_out[39:20]``, in bit order, each
       ``scan_in`` before its ``scan_out``
     - 40
     - east, y = 20 to 76 µm
     - M4
   * - Control ring
     - ``ring_in_data[15:0]``, ``ring_in_frame``, ``ring_out_data[15:0]``,
       ``ring_out_frame``
     - 34
     - west, y = 66 to 44 µm
     - M4
   * - Ring clock and resets
     - ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 3
     - west, with the control ring
     - M4
   * - Reference
     - ``ref_valid``, ``ref_sop``, ``ref_bsn[63:0]``
     - 66
     - west, y = 40 to 10 µm
     - M4

The exact place of every pin is in the block's LEF (section 7).

The bits of each lane's ``rx_bsn`` above TAG_WIDTH (38) are not read, and
lane words are read only where ``rx_valid`` is high.

3. Clocks
=========

The block needs the two clocks below. They are asynchronous to each other,
and the block crosses between them itself.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - func
     - shift
     - Notes
   * - ``clk``
     - 889 ps (1.125 GHz)
     - 10 ns
     - Insertion delay is at most 590 ps from the port to every register
       and SRAM, and skew at most 100 ps. The link receivers and the adder
       chain are balanced to the same insertion.
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - Reaches only the ring node.

The block is timed with 25 ps of setup and 8 ps of hold uncertainty on both
clocks.

4. Resets
=========

Both resets are active low and may be asserted at any time, without regard
to the clocks. Each domain can be reset alone while the other runs, with the
effects given in the interface specification, section 5. Each clock must run
during its reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Reset
     - Domain
     - Minimum length
     - After release
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
     - Lane and reference words are sampled from the fourth ``clk`` edge
       that samples ``rst_n`` high. The output stays invalid until an apply
       with enable set is made after the reset.
   * - ``ring_rst_n``
     - ``ring_clk``
     - 8 ``ring_clk`` cycles
     - The first frame may start at the third ``ring_clk`` edge after
       ``ring_rst_n`` rises.

5. Modes and scan
=================

The mode is set by two pins, which are held constant in each mode.

========  ===========  =============  ==============================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  ==============================================
func      0            0              operation
shift     1            1              scan shift at 100 MHz on both clocks
========  ===========  =============  ==============================================

The block has 61 scan chains, each at most 350 flops long, on ``scan_in``
and ``scan_out``. Bits 0 to 39 are the four slices (10 chains each), bits 40
to 47 the crossbar, bits 48 to 59 the top's ``clk`` domain and bit 60 its
``ring_clk`` domain. Every flop is a scan flop, and no chain crosses a clock
domain.

6. Timing budgets at the ports
==============================

The block's port budgets are listed below for both modes. Each counts from
the mean clock arrival at the block's registers, so with the receivers and
adder chain balanced to the same insertion a budget is the share of the
period that the chip outside the block may use. Every minimum delay is 0.

============================  ==========  ============  ============  ============
Ports                         Direction   func max      shift max     Clock
============================  ==========  ============  ============  ============
``rx_*``                      input       470 ps        470 ps        ``clk``
``ref_*``                     input       330 ps        330 ps        ``clk``
``out_*``                     output      360 ps        360 ps        ``clk``
``scan_en``, ``test_mode``    input       500 ps        500 ps        ``clk``
``scan_in``, ``scan_out``     both        100 ps        4.0 ns        ``clk``
``ring_in_*``                 input       4.0 ns        4.0 ns        ``ring_clk``
``ring_out_*``                output      4.0 ns        4.0 ns        ``ring_clk``
============================  ==========  ============  ============  ============

Chain 60 (``scan_in[60]`` and ``scan_out[60]``) belongs to ``ring_clk``. The
scan ports carry no data in func mode, and their 100 ps there only keeps
their wires timed. The partitions' own budgets are internal to the block
and frozen in both versions (specification, section 5.5).

7. Hand-off views
=================

``make handoff`` collects the views below into ``build/handoff`` after a
``make signoff`` run, one folder for each level (``bsna_slice``,
``bsna_xbar`` and ``bsna_top``), from the final databases that the
sign-off runs read. LEVEL stands for the level's name.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - Format
     - Contents
   * - ``LEVEL.gds``
     - GDS
     - The routed layout; at the top with the partitions and SRAM
       abstracts merged. It is the file that the level's sign-off run read,
       which MANIFEST checks.
   * - ``LEVEL.lef``
     - LEF
     - Outline, pins with their layers and places, and obstructions.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Liberty
     - Timing model at SS, FF and TT, each written with that corner alone
       loaded. Setup and hold constraints are single figures taken at an
       input slew of 0 ps (section 8). Each clock of the level is a clock
       pin of the view (``clk``; at the top also ``ring_clk``), and every
       other port has an arc to its clock, which ``make handoff`` checks,
       except the supply pins and the inputs that nothing reads: at the
       top, the 416 bits of ``rx_bsn`` above TAG_WIDTH, which have no arc.
   * - ``LEVEL.v``
     - Verilog
     - The final netlist with scan, as sign-off read it.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - SPEF
     - Sign-off's extraction of the final layout at each corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - SDC
     - The constraints of each mode as sign-off's timing resolved them:
       clocks, case analysis, derates and port budgets, with each budget's
       reference pin at the level's mean clock arrival.
   * - ``flat_timing/``
     - text
     - The flat timing reports of every mode and corner (section 8). The
       report names the netlists and parasitics that it read, which are
       the levels' files above.
   * - ``MANIFEST``
     - text
     - The commit, each level's sign-off verdict and the databases it read,
       the result (pass or fail) of each step of the ``make signoff`` run
       that wrote the folder (the top's sign-off and each project check),
       the files that rest on estimates, and the SHA-256 of every file.
       After a ``make handoff`` of its own it says that the steps were not
       recorded.

The slice's Liberty views and the top's rest on the SRAM's typical-only
view at every corner, and the top's on the partitions' views; MANIFEST
marks them as estimates.

8. Known limits and open items
==============================

Every level passes sign-off in the clean build stage_4 (run record
stage_4), and flat timing passes in every mode and corner. The clock skew
below is open at the figures of that build, and stands in the sign-off's
list of pending items with its cause.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Clock skew
     - 109.8 ps across the ``clk`` domain derated against 100 ps; late
       spread 36.6 ps inside each slice and 30.7 ps among the top's
       registers against 20 ps, and the groups' late means 10.5 ps apart
       against 10 ps. The crossbar's late spread (19.5 ps), the partition
       clock pins (within 5.3 ps) and the insertion of 506.0 ps derated
       (at most 590 ps) are met.
   * - Hold margin
     - The slice alone holds +1.7 ps at FF, and flat timing reads +8.0 ps
       inside each slice and +6.6 ps at the top. A later change to the
       top's clock tree should be judged by flat timing at FF.
   * - Flat margin
     - The worst flat setup is +4.7 ps at SS, inside the slices, as in
       the slice's own sign-off (+3.2 ps). The partition views take their
       constraints at 0 ps input slew (specification, section 5.6), so the
       top's own sign-off can read a path at a partition's boundary better
       than flat timing does. Flat timing, not the views, is the figure to
       use at the boundary.

The registers that sample and drive the ports are the top's own. The mean
clock arrival of the top's 3,994 registers from ``clk`` is 453.0 ps nominal
late at SS in stage_4, and the link receivers and the
adder chain balance to it (section 3).

The flat timing reports in the hand-off give, for each mode and corner,
the worst path of each partition, of each partition's boundary in each
direction and of the top's own paths, read flat with each instance's own
parasitics from sign-off's extraction.
