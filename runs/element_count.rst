Element count of the multiplier
===============================

The plan sets ``MUL_ELEMENTS`` to 2 and lets the first synthesis move it within 1 to 3, to
come nearest the planned 50,000 cells and the multiplier's 20,000. We synthesized the
committed RTL of the first placement (run 002) a second time with ``MUL_ELEMENTS = 3`` at the
top, with the same script and libraries, and counted cells by unit with
``scripts/count_cells.py``.

.. list-table::
   :header-rows: 1

   * - elements
     - multiplier cells
     - block cells
     - issue interval
     - interval x elements (limit 340)
   * - 2
     - 14,555
     - 40,261
     - 166 cycles
     - 332
   * - 3
     - 17,885
     - 43,702
     - 121 cycles
     - 363

The interval at 2 elements is from the bench's ``test=modmul`` run and the multiplier's unit
test, and at 3 elements from the unit test (``PMUL_ELEMENTS=3`` and the multiplier's own
test agree). Three elements would bring the block nearer its estimate, but the
specification bounds the interval times the element count at 340 cycles, and 363 misses it.
The 22 cycles of fill, final subtraction and write-back do not shrink with the element
count, so three elements cannot reach the inversely scaled 113. The build stays at two
elements.

At two elements the block is about 20% under the estimate of 50,000 placed cells, and the
multiplier about 27% under its 20,000. Neither is padded. The transcript store (4,793
against 2,000) and the responder control (4,424 against 2,000) are over their plan, and the
sequencer (1,585 against 4,000), the certificate store (73 against 1,500) and the ring node
(1,270 against 3,000) are under it.
