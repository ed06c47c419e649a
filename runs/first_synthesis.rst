First synthesis and the bank count
==================================

The whole RTL was synthesized at full size at commit 2d520f8 with the project's
synthesis script (slow corner, LVT flops, every register kept, the flow SDC), once
for each of three bank counts. Counts are of mapped cells, the eight or more
register-file macros not included.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - cells
     - registers
     - cell area (um2)
   * - 6
     - 18,131
     -
     -
   * - 8
     - 20,646
     - 7,210
     - 5,757
   * - 10
     - 23,640
     -
     -

The requirements estimate the block at about 50,000 cells and accept 6 to 10
banks. Each bank adds about 1,500 cells, so 10 banks come nearest the estimate,
and we set ``NUM_BANKS`` to 10. The design is still far below the estimate at 10
banks (23,640 cells, 47% of it). We neither pad the design nor cut its function
to close the gap. The plan's cell estimate assumed wider queues and more logic
per bank than the RTL needs.

Synthesis also reported about 1,250 record-side registers that hold constants
(record fields that a queue never uses, such as the upper payload bits of the
timeout queue). They are removed in the RTL so that every cell serves the
function, and the counts after that change are in the placement record.

Ten banks do not fit the 8-bank box of the plan, so the outline is derived
again for 10 banks before RTL freeze (see the placement record).

With 10 banks the hash is ``bank = flow mod 10`` and ``row = flow div 10``. Every
10-bit flow index has a place. Rows 103 to 127 of banks 0 to 3 and rows 102 to
127 of banks 4 to 9 are never addressed by a flow, but the sweepers still read
them, so a pass takes the same 128 slots as at 8 banks.
