include = "signoff/aci.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder and variant; another run is signed off with -D work=FOLDER -D variant=NAME
[vars]
work = "build/aci"
variant = "base"

[files]
synth = "$work/results/asap7/aci/$variant/1_2_yosys.v"
odb = "$work/results/asap7/aci/$variant/6_final.odb"
gds = "$work/results/asap7/aci/$variant/6_final.gds"

# modes, the main one first
[[mode]]
name = "wide"
sdc = ["constraints/wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_parser.u_fifo.rd_gray", "u_config_parser.u_fifo.wr_gray", "u_config_parser.u_fifo.wr_pointer[3]", "u_output_packer.u_fifo.rd_gray", "u_output_packer.u_fifo.wr_gray", "u_output_packer.u_fifo.wr_pointer[4]"]
reason = "FIFO Gray pointers into two-flop synchronizers; the top Gray bit equals the top binary bit, so synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_config_parser.u_fifo.storage", "u_output_packer.u_fifo.storage"]
reason = "FIFO words, read only at a read pointer that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_mux.narrow_sync_0", "u_clock_mux.narrow_sync_1", "u_clock_mux.wide_sync_0", "u_clock_mux.wide_sync_1", "u_core_reset.g_copy[*].last", "u_core_reset.stages"]
reason = "asynchronous assertion, release through the core reset synchronizer; the clock mux enables clear at once"

[[crossing]]
scheme = "reset"
from = ["bb_rst_n"]
to = ["u_bb_reset.g_copy[*].last", "u_bb_reset.stages"]
reason = "asynchronous assertion, release through the bb_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_bb_reset.g_copy[0].last", "u_config_parser.u_guard.core_flushing", "u_core_reset.g_copy[*].last", "u_output_packer.u_guard.core_flushing"]
reason = "each FIFO side's reset or flush flag, seen by the other side only through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["mode_narrow"]
to = ["u_clock_mux.u_mode_sync.stage_0"]
reason = "the mode pin is asynchronous to core"

[[crossing]]
scheme = "static"
from = ["mode_narrow"]
to = ["u_clock_mux.narrow_sync_0", "u_clock_mux.wide_sync_0"]
reason = "the pin selects the branch directly only while the core reset is active, and must hold still until the core reset ends, because core may not run before"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.narrow_sync_1", "u_clock_mux.wide_sync_1"]
to = ["u_clock_mux.narrow_sync_0", "u_clock_mux.wide_sync_0"]
gated_by = ["u_clock_mux.select_narrow_q", "mode_narrow"]
reason = "glitch-free clock mux: a branch turns on only after the other branch's enable is seen off in its own clock, gated by the registered select"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.select_narrow_q"]
to = ["u_clock_mux.narrow_sync_0", "u_clock_mux.wide_sync_0"]
gated_by = ["u_clock_mux.narrow_sync_1", "u_clock_mux.wide_sync_1", "mode_narrow"]
reason = "the registered select, from the live branch's clock into the idle branch's enable synchronizer; it holds through the old branch's last two pulses and changes again only from the new branch's first pulse"

# hand-off views, committed from make views on the signed-off database by make views-update
[[rebuilt]]
committed = "views/aci_*.sdc"
built = "build/views/aci_*.sdc"

[[rebuilt]]
committed = "views/aci_*.lib"
built = "build/views/aci_*.lib"
