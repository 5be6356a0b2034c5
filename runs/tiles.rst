Clock insertion and register-file slack in each tile
====================================================

The table gives, for each tile of the clean rebuild (tile-15 and top-23,
commit ``507803d``), the insertion delay of ``clk`` from the top's clock port to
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
     - 407.4
     - 450.1
     - 242.6
     - 272.5
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 451.7
     - 46.2
     - 18.5
   * - ``u_tile_1``
     - 421.9
     - 464.6
     - 247.1
     - 276.9
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 450.9
     - 45.3
     - 18.5
   * - ``u_tile_2``
     - 421.8
     - 464.5
     - 247.0
     - 276.8
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 450.9
     - 45.4
     - 18.5
   * - ``u_tile_3``
     - 390.6
     - 433.3
     - 231.3
     - 261.2
     - 7.7
     - 750.5
     - 61.2
     - 21.4
     - 453.0
     - 46.9
     - 18.5
   * - ``u_tile_4``
     - 420.6
     - 463.3
     - 251.2
     - 281.0
     - 7.7
     - 750.5
     - 61.1
     - 21.4
     - 450.7
     - 45.2
     - 18.5
   * - ``u_tile_5``
     - 410.2
     - 452.9
     - 241.0
     - 270.9
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 452.1
     - 46.7
     - 18.5
   * - ``u_tile_6``
     - 421.2
     - 463.9
     - 241.6
     - 271.5
     - 7.8
     - 750.5
     - 61.2
     - 21.4
     - 454.9
     - 46.9
     - 18.5
   * - ``u_tile_7``
     - 389.5
     - 432.2
     - 229.7
     - 259.5
     - 7.7
     - 750.5
     - 61.2
     - 21.4
     - 453.3
     - 46.9
     - 18.5

Lines of the clock insertion check at SS::

   u_tile_0: 2497 registers, insertion 407.4 to 450.1 ps at slow
   u_tile_1: 2497 registers, insertion 421.9 to 464.6 ps at slow
   u_tile_2: 2497 registers, insertion 421.8 to 464.5 ps at slow
   u_tile_3: 2497 registers, insertion 390.6 to 433.3 ps at slow
   u_tile_4: 2497 registers, insertion 420.6 to 463.3 ps at slow
   u_tile_5: 2497 registers, insertion 410.2 to 452.9 ps at slow
   u_tile_6: 2497 registers, insertion 421.2 to 463.9 ps at slow
   u_tile_7: 2497 registers, insertion 389.5 to 432.2 ps at slow
   clock clk: 24902 registers, mean 435.7 ps, latest 517.1 ps at slow
   clock hclk: 286 registers, mean 194.9 ps, latest 206.2 ps at slow
   u_tile_0: 195 port registers, latency 426.8 to 434.5 ps, skew 7.7 ps
   u_tile_1: 195 port registers, latency 441.3 to 449.0 ps, skew 7.7 ps
   u_tile_2: 195 port registers, latency 441.2 to 448.9 ps, skew 7.7 ps
   u_tile_3: 195 port registers, latency 409.9 to 417.6 ps, skew 7.7 ps
   u_tile_4: 195 port registers, latency 440.0 to 447.7 ps, skew 7.7 ps
   u_tile_5: 195 port registers, latency 429.7 to 437.3 ps, skew 7.7 ps
   u_tile_6: 195 port registers, latency 440.1 to 447.9 ps, skew 7.8 ps
   u_tile_7: 195 port registers, latency 408.9 to 416.6 ps, skew 7.7 ps
   PASS clock_insertion: insertion delay at most 517.1 ps, at u_factor/u_fma/s3_magnitude[64]$_DFFE_PP_/CLK, at slow, limit 595 ps

Register-file lines of the flat timing check::

   regfile func slow u_tile_0 regfile_read_setup 750.5 regfile_write_setup 451.7 regfile_read_hold 61.1 regfile_write_hold 46.2
   regfile func slow u_tile_1 regfile_read_setup 750.5 regfile_write_setup 450.9 regfile_read_hold 61.1 regfile_write_hold 45.3
   regfile func slow u_tile_2 regfile_read_setup 750.5 regfile_write_setup 450.9 regfile_read_hold 61.1 regfile_write_hold 45.4
   regfile func slow u_tile_3 regfile_read_setup 750.5 regfile_write_setup 453.0 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_4 regfile_read_setup 750.5 regfile_write_setup 450.7 regfile_read_hold 61.1 regfile_write_hold 45.2
   regfile func slow u_tile_5 regfile_read_setup 750.5 regfile_write_setup 452.1 regfile_read_hold 61.1 regfile_write_hold 46.7
   regfile func slow u_tile_6 regfile_read_setup 750.5 regfile_write_setup 454.9 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_7 regfile_read_setup 750.5 regfile_write_setup 453.3 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func fast u_tile_0 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_1 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_2 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_3 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_4 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_5 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_6 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_7 regfile_read_hold 21.4 regfile_write_hold 18.5

Tiles 1, 6, 2 and 4 get ``clk`` latest (464.6 to 463.3 ps at SS), and tiles 7
and 3, at the east end of each row, earliest (432.2 and 433.3 ps), 32 ps
before tile 1. The spread follows the branches of the top's tree and their
loads, which were not traced path by path here. The latest register of any
tile is 52.5 ps before the top's own latest (517.1 ps, in the factor unit),
against the limit of 595 ps. Inside every tile the spread is the same, 42.7 ps
from first to last register, and the skew at the port registers is 7.7 to 7.8
ps, since all eight are the same hardened layout.

The register file's slack hardly depends on the tile. Its paths start and end
under the same tile clock, so the tile's place on the tree cancels out, and
what is left is its own wiring: the write-back setup varies by 4.2 ps between
tile 4 (450.7 ps, the worst) and tile 6 (454.9 ps), and the read setup and
both holds at FF agree within 0.1 ps. The worst hold of any register-file path
is the write-back's 18.5 ps at FF.
