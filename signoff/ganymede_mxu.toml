# =============================================================================
# ganymede_mxu.toml  sign-off configuration of the top level
# =============================================================================

include = ["signoff/ganymede_mxu.limits.toml", "signoff/ganymede_mxu.bumps.toml"]
design  = "designs/ganymede_mxu.json"

# Long runs on 430,000 cells
patience = 4

# An earlier database serves the logic checks while the top is not routed
# (-D stage=3_place).
[vars]
results = "build/ganymede_mxu/results/asap7/ganymede_mxu/base"
views   = "build/views/mxu_tile"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ganymede_mxu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ganymede_mxu.shift.sdc"]

# =============================================================================
# Hardened tile and SRAMs
# =============================================================================

[[macro]]
name = "mxu_tile"
lef  = "$views/mxu_tile.lef"
gds  = "$views/mxu_tile.gds"
lib  = { slow = "$views/mxu_tile_slow.lib", typical = "$views/mxu_tile_typ.lib", fast = "$views/mxu_tile_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# =============================================================================
# Simulation models
# =============================================================================

# Late first stage of mxu_sync by a seeded choice, RTL only (the netlists are flat)
[sim]
models = ["tb/models/mxu_sync.sv"]

# =============================================================================
# Scan
# =============================================================================

# Chains 0 to 7 pass the tiles as the RTL wires them. Chains 8 and 9 hold the
# top's own flip-flops, which the flow stitches.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[8]", "scan_in[9]", "scan_out[8]", "scan_out[9]"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after floorplan and stitched into chains 8 and 9, whose outputs the RTL ties low, after global placement"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "bursts are served as single transfers, and protection and lock carry no meaning for the register file"

# =============================================================================
# Crossings between clk and hclk
# =============================================================================

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.loop_len", "u_ahb_regs.pattern", "u_ahb_regs.interval"]
reason = "staging words, held while the APPLY request or its acknowledge is high; the core copies them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_regs.inject_bit"]
reason = "INJECT_BIT, held while the INJECT request or its acknowledge is high (writes get ERROR then); the core takes it on the arming that the synchronized request gives. hresetn clears it without the handshake, and the fabric reset then discards an arming that may have taken a mixed bit"

[[crossing]]
scheme = "qualified"
from   = ["u_checker.report_sample", "u_checker.report_lane", "u_checker.report_drained", "u_checker.report_replayed"]
reason = "first-fault record, held while report_valid is high; the fabric loads it when the synchronized valid rises"

[[crossing]]
scheme = "synchroniser"
from   = ["checks_gray", "misaligned_gray", "mismatches_gray", "skipped_gray",
          "u_checker.checks_gray[0]", "u_checker.misaligned_gray[0]", "u_checker.mismatches_gray[0]", "u_checker.skipped_gray[0]",
          "u_ahb_regs.apply_request", "u_ahb_regs.inject_request", "u_ahb_regs.report_acknowledge",
          "u_checker.inject_acknowledge", "u_checker.report_valid", "u_sequencer.apply_acknowledge"]
reason = "handshake levels and 4-bit Gray event counts, each bit through a two-stage mxu_sync"

[[crossing]]
scheme = "reset"
from   = ["fabric_reset_hold", "u_sequencer.core_rst_n"]
reason = "hresetn from an hclk flop into the core's crossing state, and the port rank's rst_n into STATUS.CORE_RESET, each through a two-stage mxu_sync"

# =============================================================================
# Deliberate faults
# =============================================================================

[[fault]]
name  = "read_after_apply"
patch = "tests/cases/faults/read_after_apply.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "apply_in_reset_window"
patch = "tests/cases/faults/apply_in_reset_window.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "command_after_hresetn"
patch = "tests/cases/faults/command_after_hresetn.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "inject_across_core_reset"
patch = "tests/cases/faults/inject_across_core_reset.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "inject_across_fabric_reset"
patch = "tests/cases/faults/inject_across_fabric_reset.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "counter_read_on_growth"
patch = "tests/cases/faults/counter_read_on_growth.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "counter_read_on_growth_checks"
patch = "tests/cases/faults/counter_read_on_growth_checks.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "counter_read_on_growth_skipped"
patch = "tests/cases/faults/counter_read_on_growth_skipped.patch"
fails = "bench:run/test=bus_races,seed=11"

[[fault]]
name  = "second_inject"
patch = "tests/cases/faults/second_inject.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "inject_on_compare"
patch = "tests/cases/faults/inject_on_compare.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "skip_keeps_pair"
patch = "tests/cases/faults/skip_keeps_pair.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "opportunity_on_compare"
patch = "tests/cases/faults/opportunity_on_compare.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "clear_on_count"
patch = "tests/cases/faults/clear_on_count.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "clear_one_apart"
patch = "tests/cases/faults/clear_one_apart.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "mismatch_record_full"
patch = "tests/cases/faults/mismatch_record_full.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "mismatch_report_crossing"
patch = "tests/cases/faults/mismatch_report_crossing.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name    = "count_report_apart"
patch   = "tests/cases/faults/count_report_apart.patch"
command = "make sync-orders"
says    = "count first, CLEAR with the report: STATUS.RECORD_VALID 0, expected 1"

[[fault]]
name    = "one_edge_more"
patch   = "tests/cases/faults/one_edge_more.patch"
command = "make sync-orders"
says    = "report first, CLEAR with the count: STATUS.RECORD_VALID 1, expected 0"

# INJECT_BIT
[[fault]]
name  = "inject_bit_ignored"
patch = "tests/cases/faults/inject_bit_ignored.patch"
fails = "bench:run/test=inject,seed=9"

[[fault]]
name  = "inject_bit_on_compare"
patch = "tests/cases/faults/inject_bit_on_compare.patch"
fails = "bench:run/test=checker_races,seed=12"

[[fault]]
name  = "inject_bit_at_compare"
patch = "tests/cases/faults/inject_bit_at_compare.patch"
fails = "bench:run/test=inject,seed=9"

[[fault]]
name  = "inject_bit_while_pending"
patch = "tests/cases/faults/inject_bit_while_pending.patch"
fails = "bench:run/test=inject,seed=9"

[[fault]]
name  = "inject_bit_after_hresetn"
patch = "tests/cases/faults/inject_bit_after_hresetn.patch"
fails = "bench:run/test=fabric_reset,seed=6"

# APPLY at a core reset
[[fault]]
name  = "apply_lost_in_core_reset"
patch = "tests/cases/faults/apply_lost_in_core_reset.patch"
fails = "bench:run/test=core_reset,seed=5"
