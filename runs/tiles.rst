Clock insertion and register-file slack in each tile
====================================================

The table gives, for each tile of the clean rebuild (tile-16 and top-24,
commit ``04807bf``), the insertion delay of ``clk`` from the top's clock port to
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
     - 410.9
     - 453.5
     - 244.9
     - 274.7
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 451.6
     - 46.0
     - 18.5
   * - ``u_tile_1``
     - 446.2
     - 488.9
     - 259.1
     - 289.0
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 450.9
     - 45.3
     - 18.5
   * - ``u_tile_2``
     - 447.1
     - 489.7
     - 259.9
     - 289.8
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 450.8
     - 45.3
     - 18.5
   * - ``u_tile_3``
     - 401.4
     - 444.1
     - 239.8
     - 269.6
     - 7.7
     - 750.5
     - 61.2
     - 21.5
     - 452.6
     - 46.9
     - 18.5
   * - ``u_tile_4``
     - 411.5
     - 454.2
     - 243.9
     - 273.7
     - 7.7
     - 750.5
     - 61.1
     - 21.4
     - 451.9
     - 46.4
     - 18.5
   * - ``u_tile_5``
     - 414.5
     - 457.2
     - 239.5
     - 269.4
     - 7.7
     - 750.5
     - 61.2
     - 21.4
     - 453.6
     - 46.9
     - 18.5
   * - ``u_tile_6``
     - 438.7
     - 481.4
     - 255.6
     - 285.5
     - 7.7
     - 750.5
     - 61.2
     - 21.4
     - 453.1
     - 46.9
     - 18.5
   * - ``u_tile_7``
     - 393.4
     - 436.1
     - 232.8
     - 262.6
     - 7.7
     - 750.5
     - 61.2
     - 21.4
     - 454.3
     - 46.9
     - 18.5

Lines of the clock insertion check at SS::

   u_tile_0: 2497 registers, insertion 410.9 to 453.5 ps at slow
   u_tile_1: 2497 registers, insertion 446.2 to 488.9 ps at slow
   u_tile_2: 2497 registers, insertion 447.1 to 489.7 ps at slow
   u_tile_3: 2497 registers, insertion 401.4 to 444.1 ps at slow
   u_tile_4: 2497 registers, insertion 411.5 to 454.2 ps at slow
   u_tile_5: 2497 registers, insertion 414.5 to 457.2 ps at slow
   u_tile_6: 2497 registers, insertion 438.7 to 481.4 ps at slow
   u_tile_7: 2497 registers, insertion 393.4 to 436.1 ps at slow
   clock clk: 24907 registers, mean 444.3 ps, latest 521.5 ps at slow
   clock hclk: 286 registers, mean 191.6 ps, latest 200.8 ps at slow
   u_tile_0: 195 port registers, latency 430.2 to 437.9 ps, skew 7.7 ps
   u_tile_1: 195 port registers, latency 465.5 to 473.2 ps, skew 7.7 ps
   u_tile_2: 195 port registers, latency 466.4 to 474.1 ps, skew 7.7 ps
   u_tile_3: 195 port registers, latency 420.7 to 428.4 ps, skew 7.7 ps
   u_tile_4: 195 port registers, latency 430.9 to 438.5 ps, skew 7.7 ps
   u_tile_5: 195 port registers, latency 433.8 to 441.4 ps, skew 7.7 ps
   u_tile_6: 195 port registers, latency 458.0 to 465.7 ps, skew 7.7 ps
   u_tile_7: 195 port registers, latency 412.5 to 420.2 ps, skew 7.7 ps
   PASS clock_insertion: insertion delay at most 521.5 ps, at u_factor/pivot_pending$_SDFFE_PP0P_/CLK, at slow, limit 595 ps

Register-file lines of the flat timing check::

   regfile func slow u_tile_0 regfile_read_setup 750.5 regfile_write_setup 451.6 regfile_read_hold 61.1 regfile_write_hold 46.0
   regfile func slow u_tile_1 regfile_read_setup 750.5 regfile_write_setup 450.9 regfile_read_hold 61.1 regfile_write_hold 45.3
   regfile func slow u_tile_2 regfile_read_setup 750.5 regfile_write_setup 450.8 regfile_read_hold 61.1 regfile_write_hold 45.3
   regfile func slow u_tile_3 regfile_read_setup 750.5 regfile_write_setup 452.6 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_4 regfile_read_setup 750.5 regfile_write_setup 451.9 regfile_read_hold 61.1 regfile_write_hold 46.4
   regfile func slow u_tile_5 regfile_read_setup 750.5 regfile_write_setup 453.6 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_6 regfile_read_setup 750.5 regfile_write_setup 453.1 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_7 regfile_read_setup 750.5 regfile_write_setup 454.3 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func fast u_tile_0 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_1 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_2 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_3 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_4 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_5 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_6 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_7 regfile_read_hold 21.4 regfile_write_hold 18.5

Tiles 2, 1 and 6 get ``clk`` latest (489.7, 488.9 and 481.4 ps at SS), and
tiles 7 and 3, at the east end of each row, earliest (436.1 and 444.1 ps),
53.6 ps before tile 2. The spread follows the branches of the top's tree and
their loads, which were not traced path by path here. The latest register of
any tile is 31.8 ps before the top's own latest (521.5 ps, in the factor unit),
against the limit of 595 ps. Inside every tile the spread is the same, 42.7 ps
from first to last register, and the skew at the port registers is 7.7 ps,
since all eight are the same hardened layout.

The register file's slack hardly depends on the tile. Its paths start and end
under the same tile clock, so the tile's place on the tree cancels out, and
what is left is its own wiring: the write-back setup varies by 3.5 ps between
tile 2 (450.8 ps, the worst) and tile 7 (454.3 ps), and the read setup and
both holds at FF agree within 0.1 ps. The worst hold of any register-file path
is the write-back's 18.5 ps at FF.
