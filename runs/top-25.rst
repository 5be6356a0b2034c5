top-25: STATUS reads 0 while the hclk side sees a compute reset
================================================================

The top was laid out again from synthesis after an RTL change in ``bgo_ahb``,
in the build folder of runs tile-16 and top-24, with ``make`` at commit
``1c7948a`` and then at ``361ccff`` for the new stage ``swap`` (8 threads for
every tool). The tile's stage inputs did not change, its stamps matched, and
its database is that of tile-16. Both levels were then signed off with
``signoff run --record`` (``-j 8`` at the top, ``-j 6`` on the tile), and the
own checks ran on the result.

The fault: BUSY fell late after a compute reset
-----------------------------------------------

Release 1.1 holds the BUSY that STATUS reports (``status_busy`` in
``bgo_ctrl``) for two ``clk`` cycles after ``busy`` falls, so that the other
bits reach the ``hclk`` side first. After a compute reset this put BUSY's fall
at the ``hclk`` side up to 3 ``hclk`` plus 3 ``clk`` cycles after the domain
entered reset, while ``h_compute_reset``, synchronized from the same reset,
arrives 3 ``clk`` cycles earlier. The interface document requires BUSY to read
0 once the ``hclk`` side has seen the reset, at most 3 ``hclk`` cycles after
entry. Release 1.0 met that rule.

The change (``rtl/bgo_ahb.sv``, commit ``1c7948a``): the STATUS read value is
``h_status`` gated by ``~h_compute_reset``. One signal clears all four bits at
once, so the order of release 1.1 holds, and the bits have settled to 0 long
before the ``hclk`` side sees the domain leave reset.

The test (``tb/bgo_tb.sv``): the AHB monitor fails every STATUS read with a
nonzero value whose address phase is 3 ``hclk`` cycles or more after the
domain entered reset, until a CTRL write accepted after the domain left reset
starts a command. The run ``reset_compute`` also polls STATUS back to back
across ``rst_n`` in an apply pass, with the reset moved by up to 7 ``clk``
cycles so that an ``hclk`` edge follows entry by less than one ``clk`` cycle,
the phase at which the ``hclk`` side sees the reset latest. Before the change,
at seed 7 (``hclk`` edges 0.33 ns after entry)::

   ERROR 10991.453 ns clk 8793: STATUS 0x1 read at 10988.453 ns, 7.828 ns after the compute domain entered reset (BUSY must read 0 once the hclk side has seen the reset)
   STATUS polled across rst_n in an apply pass, ns after entry: ... 0.33:9 2.83:9 5.33:9 7.83:1 10.33:0 ...

and after it::

   STATUS polled across rst_n in an apply pass, ns after entry: ... 0.33:9 2.83:9 5.33:0 7.83:0 10.33:0 ...

With the old ``bgo_ahb`` the sign-off bench failed this one run (15 of 16
items); with the change all 16 pass, the one-lane build passes all 12 runs
(``flow/checks/lanes1.sh``), the unit bench of the AHB port and crossings
passes (2,343 checks), and the mutants give the same three survivors as
top-24.

Layout
------

The top's netlist changed (30,855 cells in sign-off's count against 30,779),
so every top stage ran again: floorplan to global route 15 minutes, detailed
routing 27 (10,945 violations after the first pass, 0 at the end), the ECO
round 17, the second round 15. The stages ``ports`` and ``fix`` changed
nothing in this layout::

   stage   top-24                                        top-25
   eco     73 buffers, 925 hold buffers, 2186 nets       52 buffers, 913 hold buffers, 2178 nets
   eco2    1 buffer, 27 hold buffers, 55 nets, 1 left    1 buffer, 69 hold buffers, 142 nets, 0 left
   ports   0 port nets over 272 ps                       0 port nets over 272 ps
   fix     2 nets routed again                           0 nets (worst clock pin 53.8 ps at TT)

The first sign-off of top-25 passed every check but ``slack``::

   fail setup/func/SS: -0.016225 ns (at least 0), m_axis_tready to u_qout/g_hold[1].u_gate/u_icg/ENA; 2 of 12283 endpoints miss, by 0.02162 ns in all

The flow's own final timing had the same path at +12.7 ps. Both time the
input budget of 625 ps from the clock arrival at one register, which the
constraints choose when they are read as the one nearest the mean arrival.
Sign-off reads the parasitics first and chose a register whose clock arrives
at 475.6 ps at SS. The flow's stages read the constraints before any
parasitics, and in the final stage, with the extracted wires read later, the
register they had chosen took its clock at 446.7 ps, so the flow timed the
top's inputs at SS 28.9 ps more leniently than sign-off, and its outputs more
strictly. The stages from CTS to the second ECO round choose their register
the same way.
The path carries three hold buffers of 85 ps in all on the shared input net,
which the ECO's hold repair put there for other loads of ``m_axis_tready``.

The new stage ``swap`` (``flow/scripts/swap.tcl``, commit ``361ccff``) loads
the slow corner alone with the parasitics before the constraints, as sign-off
does, and reads the same slacks as sign-off (-16.2 and -5.4 ps). Every cell of
a path within 10 ps of a miss, hold buffers aside, takes its SLVT twin, whose
LEF differs only in its implant layers, so no wire moves. A session at FF then
times hold through the swapped cells::

   swap:   input7492 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   swap:   u_qout/_3347_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL
   swap:   u_qout/_3348_ NOR2x1_ASAP7_75t_R -> NOR2x1_ASAP7_75t_SL
   swap:   u_qout/_3349_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL
   swap:   u_qout/_3350_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_SL
   swap:   u_qout/_3351_ NAND2x1_ASAP7_75t_R -> NAND2x1_ASAP7_75t_SL
   swap:   u_qout/_3352_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL
   swap:   u_qout/g_hold[1].u_gate/u_icg/ENA -16.2 ps -> over margin
   swap:   u_qout/g_hold[0].u_gate/u_icg/ENA -5.4 ps -> over margin
   swap: 7 cells made SLVT, 0 endpoints left under 10.0 ps at SS
   swap: worst hold at FF through the 7 swapped cells 66.372437 ps

The reference register of the earlier stages is left as it was: changing
``flow/scripts/load.tcl`` reruns every stage of both levels.

Sign-off
--------

The sign-off of the result, and the tile's at commit ``fd2bbc6`` with the
RTL change and a first form of the bench change not yet committed::

   SIGNOFF PASS bgo_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bgo_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=30855 cell_area_um2=5502.1 wire_length_um=4.2135e+05 power_mw=61.538 period_ns=1.25 setup_slack_ns=0.026472 hold_slack_ns=0.015003 ...

``record`` wrote ``runs/signoff.csv`` from these runs; the tile's figures
are those of tile-16.

.. list-table::
   :header-rows: 1

   * - figure
     - top-24
     - top-25
   * - top setup at SS
     - +15.0 ps (``m_axis_tready`` to the clock gate of ``u_qout/g_hold[1]``)
     - +26.5 ps (``m_axis_tready`` to the clock gate of ``u_qout/u_out_gate``)
   * - top hold at SS and FF
     - +12.8 and +3.8 ps (``ahb_hwdata[16]``)
     - +18.5 and +15.0 ps (``ahb_hwdata[12]`` at FF)
   * - clock pin slew at TT
     - 49.3 ps
     - 53.8 ps (``u_qout/g_hold[0].entry[58]``)
   * - port skew at SS
     - 51.0 ps
     - 45.3 ps (limit 62.5)
   * - top IR drop, VDD and VSS
     - 1.785% and 2.298%
     - 1.785% and 2.308%
   * - IR drop summed with the tile's
     - 1.937% and 2.462%
     - 1.937% and 2.471%
   * - placed cells at the top, SLVT share
     - 44,240, 12.9%
     - 44,353, 12.7%
   * - top wire length
     - 418,350 um
     - 421,351 um
   * - power at TT
     - 61.50 mW
     - 61.54 mW
   * - flat timing, setup and hold at FF
     - +38.6 and +3.8 ps
     - +54.0 and +9.8 ps
   * - clock insertion at SS and FF
     - 521.5 and 330.3 ps
     - 547.8 and 336.0 ps
   * - worst slew at a port net's pins, SS
     - 183.8 ps (``s_axis_tdata[56]``)
     - 181.4 ps (``s_axis_tdata[56]``)

After these runs ``flow/scripts/swap.tcl`` gained a corrected comment, the
``BUILD_DIR`` setting of the other stages and a stop on a listed cell that is
not in the design, none of which changes its result, so its stamp changed and ``make`` runs the stages ``swap`` and ``final`` and the
GDS again; release 1.2 signs off that rebuild.

Own checks
----------

::

   check_floorplan: every check passed on build/bgo_tile/placed.odb
   check_floorplan: every check passed on build/bgo_top/placed.odb
   PASS flat_timing: worst setup_func 54.0, hold_func 9.8, regfile_read_setup 750.5, regfile_write_setup 450.8, regfile_read_hold 21.4, regfile_write_hold 18.5, setup_func_fast 291.4, setup_shift 4405.5, hold_shift 15.1, setup_shift_fast 4642.5 ps
   PASS clock_insertion: insertion delay at most 547.8 ps, at u_qout/g_skid[1].entry[6]$_DFF_P_/CLK, at slow, limit 595 ps
   PASS clock_insertion: insertion delay at most 336.0 ps, at u_factor/rd_en$_SDFF_PP0_/CLK, at fast, limit 595 ps
   PASS scan_shift: bgo_tile, a known pattern through chains of 625/624/624/624 flops, 1 of them inverting
   PASS scan_shift: bgo_top, a known pattern through chains of 6225/6225/6225/6225/286 flops, 4 of them inverting
   PASS fourstate: 618 clk cycles without X or Z on the control outputs, ID 0x42474f01
   PASS vt_share: SLVT 19.2%, LVT 26.5%, RVT 54.3% of 27903 cells in build/bgo_tile/final.odb, SLVT limit 25%
   PASS vt_share: SLVT 12.7%, LVT 24.1%, RVT 63.2% of 44353 cells in build/bgo_top/final.odb, SLVT limit 25%
   PASS tile_outline: tile 82.080 x 74.790 um, aspect 1.097, starting utilization 51.92% (3013.5 of 5804.6 um2), widest channel 8.016 um at the top
   PASS ir_sum: VDD 0.152 + 1.785 = 1.937%, VSS 0.163 + 2.308 = 2.471%, limit 3.0% per rail

The worst hold path of each class at FF in the functional mode, flat::

   holdclass func fast tile_to_top 9.8 ps from u_tile_6/res_data[1]$_DFF_P_/QN to res_q_data[193]$_DFF_P_/D
   holdclass func fast top_to_top 14.7 ps from u_feed/g_lane[1].g_beat[1].w_beat[61]$_DFF_P_/QN to u_factor/tag_region[6]$_DFF_P_/SI
   holdclass func fast top_to_memory 14.8 ps from u_factor/mem_wdata[48]$_DFFE_PP_/QN to u_mem_factor/u_macro/wd_in[48]
   holdclass func fast port_to_top 15.0 ps from ahb_hwdata[12] to u_ahb/h_win_wdata[12]$_DFF_P_/D
   holdclass func fast tile_to_tile 17.0 ps from u_tile_7/g_lane[0].u_lane/u_fma/s3_exp_base[5]$_DFFE_PP_/QN to u_tile_7/g_lane[0].u_lane/u_fma/valid3$_SDFF_PP0_/SI
   holdclass func fast top_to_port 54.3 ps from u_ahb/ahb_hrdata[4]$_SDFF_PN0_/QN to ahb_hrdata[4]

The worst slew at a pin of a port's net comes from a short script run on the
final database with sign-off's SS parasitics; it is not part of the flow.
Not run in this record: the stage timing of each stage (``make stage-timing``).
