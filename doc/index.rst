=============================
Astilbe-BSNA stream aligner
=============================

The Astilbe-BSNA aligner presents word w of the same block from each of 16
receive lanes in one cycle, in front of the beamformer adder chain of a
station beamformer chip. It is built in ASAP7 at 1.125 GHz as four aligner
slices, a crossbar and a top level.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
