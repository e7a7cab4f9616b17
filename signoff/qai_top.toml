include = ["signoff/qai_top.limits.toml", "signoff/qai_top.power.toml"]
design = "designs/qai_top.json"

[files]
synth = "build/synth/qai_top/qai_top.v"
def = "build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def"
gds = "build/pd4/qai_top/results/asap7/qai_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The platform's LEF draws its M4 supply bars 24 nm from the signal pins; the layout reads a
# run-time copy with the bars pulled back, as flow/macro_lef.py writes it.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/pd3/macros/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The slice is read through the hand-off's copies of its views (make handoff), the files that
# chip integration gets.
[[macro]]
name = "qai_slice"
lef = "build/handoff/qai_slice/qai_slice.lef"
gds = "build/handoff/qai_slice/qai_slice.gds"
lib = { slow = "build/handoff/qai_slice/qai_slice_slow.lib", typical = "build/handoff/qai_slice/qai_slice_typ.lib", fast = "build/handoff/qai_slice/qai_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/qai_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qai_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_sync.stage_q[0]"]
modes = ["func"]
reason = "rst_n is asserted asynchronously at its pin and enters the core domain through the two-flop synchronizer u_reset_tree.u_sync."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage_q[0]", "u_ring_reset_core.meta_q"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously at its pin and held low for at least four ring_clk cycles. It enters the ring domain through u_ring_reset_sync and, taken from the pin ahead of that synchronizer, the core domain through u_ring_reset_core (meta_q, sync_q), whose output holds access_ack high in u_regs."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_req", "u_regs.access_ack", "u_regs.core_ready"]
to = ["u_regs.u_sync_req.meta_q", "u_ring.u_sync_ack.meta_q", "u_ring.u_sync_ready.meta_q"]
reason = "The four-phase request and acknowledge, and the core-ready flag, each enter the other domain through a two-flop synchronizer (u_regs.u_sync_req, u_ring.u_sync_ack, u_ring.u_sync_ready)."

[[crossing]]
scheme = "qualified"
from = ["u_ring.access_write", "u_ring.access_addr", "u_ring.access_wdata"]
to = ["u_regs.*"]
reason = "The ring node loads the request words before access_req rises and holds them until the acknowledge has fallen. u_regs reads them only in the cycle that starts an access, which follows the request through u_regs.u_sync_req."

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.access_error"]
to = ["u_ring.response_q"]
reason = "u_regs loads the response words as access_ack rises and holds them until the next access starts. The ring node captures them into response_q only after the acknowledge has passed u_ring.u_sync_ack."

# DELIBERATE FAULTS
[[fault]]
name = "ack_hold_removed"
patch = "tests/faults/ack_hold_removed.patch"
command = "make reset-order-rtl-together"
says = "1 power-up accesses"

# The crossings check reads the layout's netlist, so the build writes the synthesized top in its
# place (make crossings-def), and the copy needs the slow Liberty files that synthesis reads. That
# netlist has no scan chains, so its shift mode is searched too and fails on the resets, which are
# listed for func only. The entry therefore names the func mode's item.
[[fault]]
name = "ring_reset_one_stage"
patch = "tests/faults/ring_reset_one_stage.patch"
build = "make crossings-def SYNTH_THREADS=2 CROSSINGS_DEF=build/pd4/qai_top/results/asap7/qai_top/base/6_eco.def"
fails = "crossings:unlisted/func"
needs = ["build/platform/asap7_noslvt/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
         "build/platform/asap7_noslvt/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
         "build/platform/asap7_noslvt/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
         "build/platform/asap7_noslvt/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
         "build/platform/asap7_noslvt/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
         "build/platform/asap7_noslvt/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz"]

[[fault]]
name = "ddy_copy_long"
patch = "tests/faults/ddy_copy_long.patch"
command = "make bench-ddy-rtl"
says = "cycles after its last quad was accepted, with 60 stages"
