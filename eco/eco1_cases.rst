Case words changed by ECO 1
===========================

The cases were written again from the patched model with ``python3 model/jerez_model.py --cases tests/cases``. The
inputs, descriptors and coefficients come out unchanged, and one output word changes.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 14 26

   * - File
     - Word
     - Block
     - Release 1.2
     - ECO 1
     - Output
   * - fullscale.out1.hex
     - 704
     - 11
     - 80008000
     - 80018001
     - sub-band 1, bin 0, I and Q

Word 704 is the first word of the last block on sub-band 1. The full-scale case chooses the taps of coefficient word 32
so that this bin saturates negative in I and Q, and the rounded sums lie below -32768. Release 1.2 clips them to
0x8000 and the symmetric range clips them to 0x8001. No other word in the three cases reaches -32768, so the random and
extremes cases are byte for byte those of release 1.2.
