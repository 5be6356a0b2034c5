Flow checks on bad inputs
=========================

Each check that the flow makes was run once on a copy of the flow or of a
database with one fault planted, in a scratch folder of the build area, and
stopped the run with a non-zero exit. The real flow and databases were not
touched.

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - stage run
     - tool's lines
   * - SDC name that matches nothing
     - ``rd_adr`` added to the tile's spine inputs
     - ``global_place.tcl``
     - ``[WARNING STA-0366] port 'rd_adr' not found.``, then the stage stops on it
   * - unconstrained endpoint
     - both output delays of ``res_valid`` and ``res_data`` removed
     - ``global_place.tcl``
     - ``constraints: 33 unconstrained or unclocked items, first {res_data[0]} ...``
   * - one-sided port delay
     - only the ``-max`` output delay of ``res_valid`` and ``res_data`` removed
     - ``check_constraints`` on the tile
     - ``constraints: 33 ..., first {res_data[0] (no -max delay)} ...``
   * - open supply pin
     - VDD of ``u_regfile/g_entry[3].u_gate/u_icg`` disconnected after global_connect
     - ``pdn.tcl``
     - ``pdn: 1 supply pins open, first {u_regfile/g_entry\[3\].u_gate/u_icg/VDD}``
   * - macro overlap
     - ``u_mem_q_1`` moved onto ``u_mem_q_0`` in the top's grid database
     - ``global_place.tcl``
     - ``macros: u_mem_q_0/u_macro overlaps u_mem_q_1/u_macro``
   * - floorplan check, pin side
     - tile pin ``op_a[5]`` moved to the north edge
     - ``check_floorplan.tcl``
     - ``FAIL: 206 ports * on the south edge ..., misplaced: {op_a[5]}``
   * - floorplan check, mirroring
     - ``u_tile_5`` placed R0 in the top's placed database
     - ``check_floorplan.tcl``
     - ``FAIL: u_tile_5 R0 at (94.128, 4.000), expected MX at y 4.000``
   * - floorplan check of the top, nothing placed
     - the top's floorplan database given as the placed one (``CHECK_STAGE=floorplan``), top-24
     - ``check_floorplan.tcl``
     - ``FAIL: u_tile_0 R0 at (0.000, 0.000), expected R0 at y 150.980`` and 31 more ``FAIL`` lines, then a
       Tcl error, exit 1
   * - fix stage without a detailed route report
     - the top's port-stage database alone in a scratch folder (``BUILD_DIR``), top-24
     - ``fix.tcl``
     - ``fix: no detailed route report of the stages eco, eco2 or ports``, exit 1
   * - swap stage, hold at FF through the swapped cells
     - a name that is in no database added to the stage's list of swapped cells, swap.odb of top-25 in a
       scratch folder (``BUILD_DIR``, ``SWAP_CHECK=fast``)
     - ``swap.tcl``
     - ``Error: swap.tcl, 90 swap: no cell u_qout/no_such_cell of /tmp/swapbad/swap_cells.txt in the design``,
       exit 1. The first try passed with 8 cells counted, since a missing name was only a warning; the
       check now stops on it. The hold margin itself was not seen to fail: no path of top-25 at FF is under
       its 5 ps.
   * - parasitics of the flat design (``annotation.tcl``, in the clock insertion and flat timing checks)
     - the tile's SPEF given as the top's (``TOP_SPEF=build/bgo_tile/final.spef``), top-11
     - ``clock_insertion.tcl``
     - ``FAIL clock_insertion: the SPEF leaves 46160 drivers with loads unannotated, first {ahb_haddr[0]} ...``
   * - stage timing in the sign-off modes (``stage_timing.tcl``)
     - the routed tile's database alone in a scratch folder, without the SPEF that the ECO stage extracts
     - ``stage_timing.tcl``
     - ``Error: stage_timing.tcl, 25 stage_timing: /tmp/stt/eco_routed.spef not found``, exit 1
   * - per-tile table (``tile_table.py``)
     - logs holding only one register-file line
     - ``tile_table.py``
     - ``FAIL tile_table: no insertion SS, least for u_tile_0``, exit 1
   * - pin tables of the integration notes (``pin_table.py``)
     - a LEF of one line; a LEF without a MACRO; a pin without a shape
     - ``pin_table.py``
     - ``pin_table: /tmp/bad.lef:1: unexpected end of file``; ``pin_table: bad/no_macro.lef: no MACRO``; ``pin_table: bad/pin_without_shape.lef:48: PIN ld_en has no shape``, exit 1 each
   * - hand-off manifest (``handoff_manifest.py``)
     - a hand-off folder with a stray ``bgo_tile.sdc``, no SPEF and an empty shift SDC
     - ``handoff_manifest.py``
     - ``FAIL handoff_manifest: handoff/bad/bgo_tile, 3 faults``, exit 1, the old manifest removed

The one-sided delay case was found by this probe: with only the ``-max`` delay
removed, check_setup passed, because the port still had a delay. The check now
reads the constraints back (write_sdc) and wants both sides on every port.

The open-supply case also showed that check_power_grid stops a stage on an
unconnected block: a tile grid that left the north tiles' VDD open failed with
``PSM-0069`` (see top-02).

Not planted: a macro outside the die (the same check), and a fault in the scan
chains, which are not stitched yet, so the floorplan check reports them as
skipped.

The parasitic check first counted every driver without parasitics, and failed
on the top-11 files with 1,930. None of those drives a load: 1,861 are the clock
tree builder's dummy loads in the tiles and the top, 67 are outputs in the SpMM
staging block that synthesis left unread, one is in the crossings block and one is
the unread input ``ahb_htrans[0]``. The check now fails on a driver with a load
and no parasitics, and reports the others as a count. With the right files every
driver with a load has parasitics, so the SPEFs of the top and of each tile
instance join at the tiles' pins.

