# =============================================================================
# setup.tcl : tile settings shared by the flow hooks
# =============================================================================

source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl

namespace eval tile {

  # ---------------------------------------------------------------------------
  # Scan
  # ---------------------------------------------------------------------------

  # DFFHQN and SDFH share D, CLK and QN, so the swap keeps every connection.
  variable scan_twins   {{^DFFHQN(x[1-3])_ASAP7_75t_(\w+)$} {SDFH\1_ASAP7_75t_\2}}
  variable scan_pattern {^SDFHx[1-4]_ASAP7_75t_}
  variable scan_enable  scan_en

  # Two chains, each stitched through one half of the tile in strips of
  # about the spacing that makes the chain shortest for its flop density.
  variable scan_chains       {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
  variable scan_strip_width  2.4
  variable scan_port_buffer  BUFx2_ASAP7_75t_L

  # ---------------------------------------------------------------------------
  # Outline
  # ---------------------------------------------------------------------------

  # Two rows of 0.27 um and ten sites of 0.054 um, so that every outline on
  # this grid starts and ends its rows and rails alike.
  variable outline_grid 0.54
  variable utilization  56
  variable core_margin  1.08

  # ---------------------------------------------------------------------------
  # Lag slices
  # ---------------------------------------------------------------------------

  variable lags            32
  variable lags_per_slice  4
  variable spine_fraction  0.22
  variable counter_fill    0.6

  # Counter flops of the lag bank, with the lag index as the first group.
  variable lag_flop_pattern {^u_lag_bank\.g_lag\[(\d+)\]\.g_row\[\d+\]\.count}

  # ---------------------------------------------------------------------------
  # Clock tree
  # ---------------------------------------------------------------------------

  # Clock wires are estimated on M5, where the tree is routed, rather than at
  # the platform's mean of all layers.
  variable clock_layer M5

  # The root buffer sits at the clock pin and drives the clock gates near it,
  # a buffer for the gates farther away and a buffer for the ungated
  # registers. The tree builder then builds one branch below each gate and
  # below the registers' buffer. The clock cells are SLVT, which takes about
  # a fifth off the insertion.
  variable clock_root_buffer   BUFx16f_ASAP7_75t_SL
  variable clock_branch_buffer BUFx12_ASAP7_75t_SL
  variable clock_tree_buffer   BUFx16f_ASAP7_75t_SL
  variable clock_gate_flavour  SL
  variable clock_near_gates    20
  variable clock_cluster_size  30
  variable clock_cluster_um    30

  # The branches are balanced at the slow corner by buffers in front of the
  # early branches' roots, each worth about pad_ps, to within tolerance_ps.
  variable clock_pad_buffer    BUFx4_ASAP7_75t_SL
  variable clock_pad_ps        22
  variable clock_tolerance_ps  6

  # Insertion from the clock pin to the latest flop at the slow corner, and
  # the tile's own skew at both corners, in ps. The tile takes 190 ps of the
  # block's insertion cap and 50 ps of the block's skew, which leaves the top
  # room for the tile pins' mismatch and the derates.
  variable clock_limits {{slow latency 190} {slow skew 50} {fast skew 50}}

  # ---------------------------------------------------------------------------
  # Views
  # ---------------------------------------------------------------------------

  variable top_layer M6
  variable view_libraries
  array set view_libraries {
    slow    SLOW_LIB_FILES
    typical TC_NLDM_LIB_FILES
    fast    FAST_LIB_FILES
  }
}
