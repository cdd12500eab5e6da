include = "signoff/titania_smem.limits.toml"
design = "designs/titania_smem.json"
patience = 4

# Release 1.1 cuts the spine from 110 to 75.6 um (doc/plan.rst, "Spine
# depth"): a goal of the project's, tighter than the limit's 345,600 um2.
[[goal]]
figure = "die_area_um2"
max = 300000.0

[files]
synth = "build/titania_smem/1_synth.v"
def = "build/titania_smem/8_final.def"
gds = "build/titania_smem/8_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "cluster_pll"
lef = "views/pll/cluster_pll.lef"
lib = { slow = "views/pll/cluster_pll_ss.lib", typical = "views/pll/cluster_pll_tt.lib", fast = "views/pll/cluster_pll_ff.lib" }
model = ["views/pll/cluster_pll.sv"]

[[macro]]
name = "smem_tile"
lef = "build/smem_tile/views/smem_tile.lef"
lib = { slow = "build/smem_tile/views/smem_tile_ss.lib", typical = "build/smem_tile/views/smem_tile_tt.lib", fast = "build/smem_tile/views/smem_tile_ff.lib" }
gds = "build/smem_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/titania_smem/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/titania_smem/shift.sdc"]

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 64-byte block in two 32-byte INCR beats, so the address's low six bits, ARLEN (1), ARSIZE (5) and ARBURST (INCR) are fixed"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "axi_rresp[0]"]
reason = "registers are accessed as whole words, so HADDR[1:0] and HSIZE select nothing and HTRANS[0] (SEQ or NONSEQ) changes nothing; RRESP[0] only marks EXOKAY, which exclusive-free reads never get"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The forwarded MAC clocks are clk_core at the tile's south edge.
[[timing.clock]]
name = ["clk_mac_t*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# clock domain crossings
# Drafted by signoff's crossings check (crossings/unlisted.toml) and given
# their schemes and reasons by hand.

[[crossing]]
scheme = "synchroniser"
from = ["u_ar_fifo.rd_gray", "u_ar_fifo.wr_gray", "u_desc_fifo.rd_gray", "u_desc_fifo.wr_gray", "u_r_fifo.rd_gray", "u_r_fifo.wr_gray"]
to = ["u_ar_fifo.u_rd_gray_sync.stage", "u_ar_fifo.u_wr_gray_sync.stage", "u_desc_fifo.u_rd_gray_sync.stage", "u_desc_fifo.u_wr_gray_sync.stage", "u_r_fifo.u_rd_gray_sync.stage", "u_r_fifo.u_wr_gray_sync.stage"]
reason = "Gray FIFO pointers, each into a two-stage synchronizer of the other side. A pointer moves one step at a time, and only while its side's link is up. In reset it is held, and cleared only after the other side's acknowledge, seen through a synchronizer, shows that the other side has stopped reading it, so no side samples a change of several bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_descriptors.g_tile[*].u_accepted_mc.gray", "u_descriptors.g_tile[*].u_accepted_uni.gray", "u_descriptors.g_tile[*].u_taken_mc.gray", "u_descriptors.g_tile[*].u_taken_uni.gray", "u_tile_status.g_tile[*].u_full_count.gray"]
to = ["u_ahb.u_accepted_sync.stage", "u_ahb.u_taken_sync.stage", "u_ahb.u_full_sync.stage"]
reason = "Gray event counts of the core domain, each into a two-stage synchronizer of the fabric domain. A count steps by one. After a core reset it is held, and cleared only after the fabric side's acknowledge, seen through the core's synchronizer, shows that the fabric side has stopped reading it, and the fabric side reads the counts only while its link is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_fab_link.ack_delay[3]", "u_core_noc_link.ack_delay[1]", "u_fab_link.ack_delay[1]", "u_noc_link.ack_delay[1]"]
to = ["u_fab_link.u_ack_sync.stage", "u_noc_link.u_ack_sync.stage", "u_core_fab_link.u_ack_sync.stage", "u_core_noc_link.u_ack_sync.stage"]
reason = "reset handshake acknowledges, each a register that changes once a handshake and then holds for longer than two cycles of the other clock, into the other side's two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll_control.u_setting_sync.seen", "u_pll_control.u_setting_sync.toggle", "u_tile_status.u_clear_sync.seen", "u_tile_status.u_clear_sync.toggle"]
to = ["u_pll_control.u_setting_sync.u_seen_sync.stage", "u_pll_control.u_setting_sync.u_toggle_sync.stage", "u_tile_status.u_clear_sync.u_seen_sync.stage", "u_tile_status.u_clear_sync.u_toggle_sync.stage"]
reason = "toggle flags of the handshakes that carry held words, each into a two-stage synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from = ["u_tile_status.failed", "u_tile_status.release_error"]
to = ["u_ahb.u_failed_sync.stage", "u_ahb.u_release_sync.stage"]
reason = "sticky status bits, a two-stage synchronizer per bit. Each bit is a level of its own, set by a tile event and cleared by a write or a core reset, and no field combines bits of different events, so a bit taken one fabric cycle early or late only moves its event within the interface's two to four fabric cycles; the fabric side shows them only while its link is up"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_core_up_reset.stage_n[7]", "u_clock_reset.u_fab_reset.stage_n[1]", "u_clock_reset.u_noc_reset.stage_n[1]", "u_clock_reset.u_ref_reset.stage_n[1]"]
to = ["u_clock_reset.u_core_up_fab_sync.stage", "u_clock_reset.u_core_up_noc_sync.stage", "u_clock_reset.u_fab_up_core_sync.stage", "u_clock_reset.u_noc_up_core_sync.stage", "u_clock_reset.u_ref_up_fab_sync.stage"]
reason = "the reset state of each domain, the last stage of its reset synchronizer, goes only into a two-stage synchronizer of each domain that it talks to"

[[crossing]]
scheme = "qualified"
from = ["u_r_fifo.g_entry[*].word"]
to = ["u_lost_reads.retire_index_q", "u_lost_reads.retire_multicast_q", "u_lost_reads.retire_unicast_q", "u_return.root", "u_return.root_valid"]
reason = "FIFO words, read only once the Gray write pointer that covers them has crossed through its synchronizer. A write side takes no write in its own reset and clears its pointer only after the reader has stopped reading, so no word is read while it changes, in reset too"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.g_entry[*].word"]
to = ["u_descriptors.root"]
reason = "FIFO words, read only once the Gray write pointer that covers them has crossed through its synchronizer. A write side takes no write in its own reset and clears its pointer only after the reader has stopped reading, so no word is read while it changes, in reset too"

[[crossing]]
scheme = "qualified"
from = ["u_ar_fifo.g_entry[*].word"]
to = ["u_axi.ar_request"]
reason = "FIFO words, read only once the Gray write pointer that covers them has crossed through its synchronizer. A write side takes no write in its own reset and clears its pointer only after the reader has stopped reading, so no word is read while it changes, in reset too"

[[crossing]]
scheme = "other"
from = ["rst_ref_n"]
to = ["u_clock_reset.u_ref_up_fab_sync.stage", "u_pll_control.lock_q", "u_pll_control.lock_release_q", "u_pll_control.pll_enable", "u_pll_control.setting_q"]
reason = "the reset is asserted at once through its synchronizer's clear and released by the synchronizer. The reference registers take the assertion at that reference edge or the next, the fabric synchronizer of the reference reset state at its next fabric edges, and the PLL's enable pin follows only its register, so it changes on a reference edge"

[[crossing]]
scheme = "other"
from = ["rst_fab_n"]
to = ["u_clock_reset.u_fab_up_core_sync.stage", "u_ahb.*", "u_desc_fifo.g_entry[*].u_gate.u_icg.ENA", "u_desc_fifo.wr_gray", "u_desc_fifo.wr_pointer", "u_fab_link.ack_delay", "u_fab_link.ack_seen_low", "u_fab_link.link_up", "u_pll_control.u_setting_sync.held", "u_pll_control.u_setting_sync.toggle", "u_tile_status.u_clear_sync.held", "u_tile_status.u_clear_sync.toggle"]
reason = "the reset is asserted at once through its synchronizer's clear and released by the synchronizer. These fabric registers and clock gates take the assertion at that edge or the next, and the reset lasts two fabric cycles at least. A write into the descriptor FIFO in the cycle of the assertion is taken whole, one Gray step, or not at all"

[[crossing]]
scheme = "other"
from = ["rst_noc_n"]
to = ["u_clock_reset.u_noc_up_core_sync.stage", "u_axi.*", "u_noc_link.ack_delay", "u_noc_link.ack_seen_low", "u_noc_link.link_up", "u_r_fifo.g_entry[*].u_gate.u_icg.ENA", "u_r_fifo.wr_gray", "u_r_fifo.wr_pointer"]
reason = "the reset is asserted at once through its synchronizer's clear and released by the synchronizer. These NoC registers and clock gates take the assertion at that edge or the next, and the reset lasts two NoC cycles at least. A write into the return FIFO in the cycle of the assertion is taken whole, one Gray step, or not at all"

[[crossing]]
scheme = "reset"
from = ["rst_ref_n"]
to = ["u_clock_reset.u_ref_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["rst_noc_n"]
to = ["u_clock_reset.u_noc_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_clock_reset.u_fab_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_reset.u_core_reset.stage_n", "u_clock_reset.u_core_up_reset.stage_n"]
reason = "each reset and reset state goes raw only into the clear of a synchronizer chain of its receiving domain, which releases it"

[[crossing]]
scheme = "reset"
from = ["u_pll_control.lock_q", "u_pll_control.lock_release_q"]
to = ["u_clock_reset.u_lock_sync.stage_n", "u_clock_reset.u_core_reset.stage_n", "u_clock_reset.u_core_up_reset.stage_n"]
reason = "lock and its release, from the reference domain, clear the core domain's reset synchronizers and the lock synchronizer, which release them on the cluster clock"

[[crossing]]
scheme = "qualified"
from = ["u_tile_status.u_clear_sync.held"]
to = ["u_tile_status.failed", "u_tile_status.release_error"]
reason = "held words, taken only after their toggle flag has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["op_t*_sem_release_valid"]
to = ["u_tile*.op_sem_release_valid"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["op_t*_sem_release_id"]
to = ["u_tile*.op_sem_release_id"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["op_t*_rd*_req_valid"]
to = ["u_tile*.op_rd*_req_valid"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["op_t*_rd*_req_addr"]
to = ["u_tile*.op_rd*_req_addr"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "qualified"
from = ["u_pll_control.u_setting_sync.held"]
to = ["u_pll_control.setting_q"]
reason = "held words, taken only after their toggle flag has crossed through its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "u_pll_control.lock_release_q"]
to = ["u_clock_reset.u_core_up_fab_sync.stage", "u_clock_reset.u_core_up_noc_sync.stage", "u_tile*.rst_core_n"]
reason = "the core reset, gated by lock, goes raw to each tile's own reset synchronizer and to the clears of u_core_up_reset, whose state reaches the fabric and NoC domains through two-stage synchronizers; every release is synchronized"

[[crossing]]
scheme = "other"
from = ["u_pll_control.lock_q"]
to = ["u_ahb.u_lock_sync.stage", "u_clock_reset.u_core_clock_gate.u_icg.ENA", "u_clock_reset.u_core_up_fab_sync.stage", "u_clock_reset.u_core_up_noc_sync.stage", "u_tile*.rst_core_n"]
reason = "loss of lock clears u_lock_sync at once, which closes the cluster clock gate and asserts the core reset without a clock; lock's rise reaches the gate only through u_lock_sync, and the fabric domain reads lock through u_ahb.u_lock_sync"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_sem_full"]
to = ["op_t*_sem_full"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_ready"]
to = ["op_t*_ready"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_rd*_rsp_valid"]
to = ["op_t*_rd*_rsp_valid"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_rd*_rsp_retry"]
to = ["op_t*_rd*_rsp_retry"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"

[[crossing]]
scheme = "other"
from = ["u_tile*.op_rd*_rsp_data"]
to = ["op_t*_rd*_rsp_data"]
reason = "clk_mac_ti is the cluster clock that tile i forwards beside these pins, balanced with its operand registers, so one clock times port and register; sign-off traces the forwarded clock back to clk_ref through the PLL's arc from ref_clk to clk_out and counts two domains"
