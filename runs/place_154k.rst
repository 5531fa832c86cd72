=================================================
Run place_154k: placement after the RTL's fixes
=================================================

The RTL at the time of this run gives each unit its own registered copy
of the core reset, drives ``s_axis_tready`` from the port copy, and splits
the record update add over two cycles.  The netlist had 154,125 cells.
The run used the same flow as ``place_156k`` (no setup repair) and took
11.1 minutes from synthesis to the placed database on 8 threads.
``scripts/check_floorplan`` passed on it with 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - place_156k
     - place_154k
   * - Worst setup slack, R400 at SS (ideal clock)
     - -468.8 ps
     - -507.7 ps
   * - Total negative slack at SS
     - -766,412 ps
     - -492,807 ps
   * - Worst hold slack at FF (ideal clock)
     - -12.4 ps
     - -11.7 ps
   * - ``s_axis_tready``
     - -468.8 ps
     - +0.1 ps
   * - Worst record path
     - -333.1 ps
     - -93.6 ps
   * - Scan flops
     - 40,367
     - 40,987
   * - Design area
     - 36,650 um2
     - 36,392 um2

The paths within 50 ps of failing, by unit::

   units (start -> end)   paths  worst ps  example endpoint
   (unnamed) -> u_reasm     604    -507.7  u_reasm.out_data[359]$_DFF_P_/D
   u_reasm -> u_reasm      2224    -505.8  u_reasm.u_buf0.u_macro/addr_in[1]
   u_aligner -> u_reasm      33    -432.4  u_reasm.p_sel[3]$_DFFE_PP_/D
   u_reasm -> (unnamed)       4    -283.3  _248768_/D
   u_parser -> u_parser      79    -166.6  u_parser.p3_qfi[5]$_SDFFCE_PN0N_/D
   u_clkctl -> (unnamed)      1    -161.6  _248774_/D
   u_clkctl -> u_reasm       14    -144.7  u_reasm.u_replay.meta_read$_SDFFE_PP0P_/D
   u_parser -> u_aligner     10    -137.3  u_aligner.stage_count[0]$_DFFE_PN_/D
   u_record -> u_record     160     -93.6  u_record.u_bank0.s3_bytes_low[15]$_DFF_P_/D
   u_aligner -> u_aligner   307     -92.2  u_aligner.stage_data[174]$_DFFE_PN_/D

The reassembler now holds the worst paths: its output data select and
the SRAM address logic, about 500 ps over.  The target of -43 ps at
placement is missed.  Setup repair, the clock tree and hold were not run
on this database.
