Clock insertion and register-file slack in each tile
====================================================

The table gives, for each tile of runs tile-16 and top-25 (commit
``361ccff``), the insertion delay of ``clk`` from the top's clock port to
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
     - 414.4
     - 457.1
     - 247.4
     - 277.3
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 451.7
     - 46.2
     - 18.5
   * - ``u_tile_1``
     - 429.7
     - 472.4
     - 249.6
     - 279.4
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 450.9
     - 45.3
     - 18.5
   * - ``u_tile_2``
     - 428.9
     - 471.6
     - 248.8
     - 278.6
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 451.0
     - 45.4
     - 18.5
   * - ``u_tile_3``
     - 403.0
     - 445.7
     - 237.6
     - 267.4
     - 7.7
     - 750.5
     - 61.2
     - 21.5
     - 452.8
     - 46.9
     - 18.5
   * - ``u_tile_4``
     - 417.2
     - 459.8
     - 248.1
     - 277.9
     - 7.7
     - 750.5
     - 61.1
     - 21.4
     - 452.0
     - 46.5
     - 18.5
   * - ``u_tile_5``
     - 416.0
     - 458.7
     - 239.2
     - 269.0
     - 7.7
     - 750.5
     - 61.2
     - 21.4
     - 453.7
     - 46.9
     - 18.5
   * - ``u_tile_6``
     - 426.6
     - 469.3
     - 245.9
     - 275.8
     - 7.7
     - 750.5
     - 61.2
     - 21.4
     - 453.2
     - 46.9
     - 18.5
   * - ``u_tile_7``
     - 416.8
     - 459.5
     - 248.2
     - 278.0
     - 7.7
     - 750.5
     - 61.1
     - 21.5
     - 450.8
     - 45.4
     - 18.5

Lines of the clock insertion check at SS::

   u_tile_0: 2497 registers, insertion 414.4 to 457.1 ps at slow
   u_tile_1: 2497 registers, insertion 429.7 to 472.4 ps at slow
   u_tile_2: 2497 registers, insertion 428.9 to 471.6 ps at slow
   u_tile_3: 2497 registers, insertion 403.0 to 445.7 ps at slow
   u_tile_4: 2497 registers, insertion 417.2 to 459.8 ps at slow
   u_tile_5: 2497 registers, insertion 416.0 to 458.7 ps at slow
   u_tile_6: 2497 registers, insertion 426.6 to 469.3 ps at slow
   u_tile_7: 2497 registers, insertion 416.8 to 459.5 ps at slow
   clock clk: 24907 registers, mean 444.4 ps, latest 547.8 ps at slow
   clock hclk: 286 registers, mean 191.1 ps, latest 203.1 ps at slow
   u_tile_0: 195 port registers, latency 433.8 to 441.5 ps, skew 7.7 ps
   u_tile_1: 195 port registers, latency 449.1 to 456.8 ps, skew 7.7 ps
   u_tile_2: 195 port registers, latency 448.3 to 455.9 ps, skew 7.7 ps
   u_tile_3: 195 port registers, latency 422.3 to 430.0 ps, skew 7.7 ps
   u_tile_4: 195 port registers, latency 436.6 to 444.2 ps, skew 7.7 ps
   u_tile_5: 195 port registers, latency 435.3 to 443.0 ps, skew 7.7 ps
   u_tile_6: 195 port registers, latency 445.9 to 453.6 ps, skew 7.7 ps
   u_tile_7: 195 port registers, latency 436.2 to 443.9 ps, skew 7.7 ps
   PASS clock_insertion: insertion delay at most 547.8 ps, at u_qout/g_skid[1].entry[6]$_DFF_P_/CLK, at slow, limit 595 ps

Register-file lines of the flat timing check::

   regfile func slow u_tile_0 regfile_read_setup 750.5 regfile_write_setup 451.7 regfile_read_hold 61.1 regfile_write_hold 46.2
   regfile func slow u_tile_1 regfile_read_setup 750.5 regfile_write_setup 450.9 regfile_read_hold 61.1 regfile_write_hold 45.3
   regfile func slow u_tile_2 regfile_read_setup 750.5 regfile_write_setup 451.0 regfile_read_hold 61.1 regfile_write_hold 45.4
   regfile func slow u_tile_3 regfile_read_setup 750.5 regfile_write_setup 452.8 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_4 regfile_read_setup 750.5 regfile_write_setup 452.0 regfile_read_hold 61.1 regfile_write_hold 46.5
   regfile func slow u_tile_5 regfile_read_setup 750.5 regfile_write_setup 453.7 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_6 regfile_read_setup 750.5 regfile_write_setup 453.2 regfile_read_hold 61.2 regfile_write_hold 46.9
   regfile func slow u_tile_7 regfile_read_setup 750.5 regfile_write_setup 450.8 regfile_read_hold 61.1 regfile_write_hold 45.4
   regfile func fast u_tile_0 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_1 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_2 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_3 regfile_read_hold 21.5 regfile_write_hold 18.5
   regfile func fast u_tile_4 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_5 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_6 regfile_read_hold 21.4 regfile_write_hold 18.5
   regfile func fast u_tile_7 regfile_read_hold 21.5 regfile_write_hold 18.5

Tiles 1, 2 and 6 get ``clk`` latest (472.4, 471.6 and 469.3 ps at SS), and
tile 3, at the east end of its row, earliest (445.7 ps), 26.7 ps before
tile 1. The spread follows the branches of the top's tree and their loads,
which were not traced path by path here. The latest register of any tile is
75.4 ps before the top's own latest (547.8 ps, in the Q assembly), against the
limit of 595 ps. Inside every tile the spread is the same, 42.7 ps from first
to last register, and the skew at the port registers is 7.7 ps, since all
eight are the same hardened layout.

The register file's slack hardly depends on the tile. Its paths start and end
under the same tile clock, so the tile's place on the tree cancels out, and
what is left is its own wiring: the write-back setup varies by 2.9 ps between
tiles 7 and 1 (450.8 and 450.9 ps, the worst) and tile 5 (453.7 ps), and the
read setup and both holds at FF agree within 0.1 ps. The worst hold of any
register-file path is the write-back's 18.5 ps at FF.
