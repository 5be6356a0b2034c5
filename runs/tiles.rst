Clock insertion and register-file slack in each tile
====================================================

The table gives, for each tile of the clean rebuild (tile-12 and top-21,
commit ``333900d``), the insertion delay of ``clk`` from the top's clock port to
the tile's registers, the skew at the tile's port registers, and the worst
register-file read and write-back paths in the functional mode. The figures
come from flat timing on the final netlists and SPEFs of both levels
(``flow/checks/flat_timing.tcl`` and ``flow/checks/clock_insertion.tcl`` at SS
and FF), gathered by ``flow/checks/tile_table.py``. Insertion is the late
arrival with the 5% derate, least and most over the tile's 2,497 registers.
The read path runs from an entry into a lane's operand registers, the
write-back into the entries and their clock gates. All figures are in ps.

.. list-table::
   :header-rows: 1

   * - tile
     - insertion SS, least
     - insertion SS, most
     - insertion FF, least
     - insertion FF, most
     - port register skew SS
     - read setup SS
     - read hold SS
     - read hold FF
     - write setup SS
     - write hold SS
     - write hold FF
   * - ``u_tile_0``
     - 409.5
     - 452.4
     - 242.5
     - 272.6
     - 9.8
     - 757.3
     - 64.4
     - 22.7
     - 461.1
     - 45.9
     - 18.2
   * - ``u_tile_1``
     - 427.3
     - 470.2
     - 249.9
     - 280.0
     - 9.8
     - 757.3
     - 64.4
     - 22.7
     - 459.6
     - 45.9
     - 18.2
   * - ``u_tile_2``
     - 426.7
     - 469.6
     - 249.2
     - 279.3
     - 9.8
     - 757.3
     - 64.4
     - 22.7
     - 459.9
     - 45.9
     - 18.2
   * - ``u_tile_3``
     - 449.7
     - 492.6
     - 278.8
     - 308.9
     - 9.9
     - 757.4
     - 64.4
     - 22.7
     - 461.4
     - 45.9
     - 18.2
   * - ``u_tile_4``
     - 435.1
     - 478.0
     - 259.5
     - 289.6
     - 9.8
     - 757.3
     - 64.4
     - 22.7
     - 459.1
     - 45.9
     - 18.2
   * - ``u_tile_5``
     - 415.7
     - 458.6
     - 241.2
     - 271.3
     - 9.6
     - 757.3
     - 64.4
     - 22.7
     - 461.3
     - 45.9
     - 18.2
   * - ``u_tile_6``
     - 447.5
     - 490.4
     - 266.9
     - 297.0
     - 10.0
     - 757.4
     - 64.4
     - 22.7
     - 460.9
     - 45.9
     - 18.2
   * - ``u_tile_7``
     - 435.6
     - 478.5
     - 267.7
     - 297.8
     - 9.8
     - 757.4
     - 64.4
     - 22.7
     - 462.8
     - 45.9
     - 18.2

Lines of the clock insertion check at SS::

   u_tile_0: 2497 registers, insertion 409.5 to 452.4 ps at slow
   u_tile_1: 2497 registers, insertion 427.3 to 470.2 ps at slow
   u_tile_2: 2497 registers, insertion 426.7 to 469.6 ps at slow
   u_tile_3: 2497 registers, insertion 449.7 to 492.6 ps at slow
   u_tile_4: 2497 registers, insertion 435.1 to 478.0 ps at slow
   u_tile_5: 2497 registers, insertion 415.7 to 458.6 ps at slow
   u_tile_6: 2497 registers, insertion 447.5 to 490.4 ps at slow
   u_tile_7: 2497 registers, insertion 435.6 to 478.5 ps at slow
   clock clk: 24902 registers, mean 454.5 ps, latest 524.9 ps at slow
   clock hclk: 286 registers, mean 215.2 ps, latest 228.6 ps at slow
   u_tile_0: 195 port registers, latency 427.2 to 436.9 ps, skew 9.8 ps
   u_tile_1: 195 port registers, latency 444.9 to 454.7 ps, skew 9.8 ps
   u_tile_2: 195 port registers, latency 444.3 to 454.1 ps, skew 9.8 ps
   u_tile_3: 195 port registers, latency 467.2 to 477.1 ps, skew 9.9 ps
   u_tile_4: 195 port registers, latency 452.7 to 462.5 ps, skew 9.8 ps
   u_tile_5: 195 port registers, latency 433.4 to 443.1 ps, skew 9.6 ps
   u_tile_6: 195 port registers, latency 464.9 to 474.9 ps, skew 10.0 ps
   u_tile_7: 195 port registers, latency 453.2 to 463.0 ps, skew 9.8 ps
   PASS clock_insertion: insertion delay at most 524.9 ps, at u_qout/g_skid[1].entry[62]$_DFF_P_/CLK, at slow, limit 595 ps

Register-file lines of the flat timing check::

   regfile func slow u_tile_0 regfile_read_setup 757.3 regfile_write_setup 461.1 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func slow u_tile_1 regfile_read_setup 757.3 regfile_write_setup 459.6 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func slow u_tile_2 regfile_read_setup 757.3 regfile_write_setup 459.9 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func slow u_tile_3 regfile_read_setup 757.4 regfile_write_setup 461.4 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func slow u_tile_4 regfile_read_setup 757.3 regfile_write_setup 459.1 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func slow u_tile_5 regfile_read_setup 757.3 regfile_write_setup 461.3 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func slow u_tile_6 regfile_read_setup 757.4 regfile_write_setup 460.9 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func slow u_tile_7 regfile_read_setup 757.4 regfile_write_setup 462.8 regfile_read_hold 64.4 regfile_write_hold 45.9
   regfile func fast u_tile_0 regfile_read_hold 22.7 regfile_write_hold 18.2
   regfile func fast u_tile_1 regfile_read_hold 22.7 regfile_write_hold 18.2
   regfile func fast u_tile_2 regfile_read_hold 22.7 regfile_write_hold 18.2
   regfile func fast u_tile_3 regfile_read_hold 22.7 regfile_write_hold 18.2
   regfile func fast u_tile_4 regfile_read_hold 22.7 regfile_write_hold 18.2
   regfile func fast u_tile_5 regfile_read_hold 22.7 regfile_write_hold 18.2
   regfile func fast u_tile_6 regfile_read_hold 22.7 regfile_write_hold 18.2
   regfile func fast u_tile_7 regfile_read_hold 22.7 regfile_write_hold 18.2

Tile 3, at the north-east corner, gets ``clk`` latest (492.6 ps at SS), then
tile 6, third from the west in the south row (490.4 ps). Tile 0, at the
north-west corner, gets it earliest (452.4 ps), 40 ps before tile 3. The order
is not one of distance from the clock pin at the north edge's centre: the
south-west tile 4 (478.0 ps) comes later than tile 5 (458.6 ps) beside it. The
spread therefore follows the branches of the top's tree and their loads, which
were not traced path by path here. Tile 3 is the worst tile because it is clocked latest, and its
latest register is still 32 ps before the top's own latest (524.9 ps, in the Q
assembly), against the limit of 595 ps. Inside
every tile the spread is the same, 42.9 ps from first to last register, and the
skew at the port registers is 9.6 to 10.0 ps, since all eight are the same
hardened layout.

The register file's slack hardly depends on the tile. Its paths start and end
under the same tile clock, so the tile's place on the tree cancels out, and
what is left is its own wiring: the write-back setup varies by 3.7 ps between
tile 4 (459.1 ps, the worst) and tile 7 (462.8 ps), and the read setup and
both holds are equal to the tenth of a ps. The worst hold of any register-file
path is the write-back's 18.2 ps at FF.

The ``clock_insertion.tcl`` lines above come from the version of the check
with the per-clock means and the FF corner, run on the rebuild's databases
after the rebuild's own checks.
