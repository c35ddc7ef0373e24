# CLOCK DOMAIN CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_arbiter.sdram_quiet", "u_bridge.u_*_fifo.rd_gray", "u_bridge.u_*_fifo.wr_gray", "u_host_if.u_byte_fifo.rd_gray", "u_host_if.u_byte_fifo.wr_gray", "u_parser.stream_enabled_reg", "u_ring.g_channel[*].u_acknowledge.source_toggle_reg", "u_ring.g_channel[*].u_request.source_toggle_reg", "u_ring.scanout_enable_reg", "u_ring.soft_reset_reg", "u_ring.u_stream_start.source_toggle_reg", "u_scanout.u_display.request_toggle", "u_scanout.u_fetch.done_toggle", "u_host_if.taken_held_reg", "u_host_if.host_port_closed_reg"]
reason = "Gray-coded FIFO pointers, toggles of the pulse and request handshakes, and levels (quiet, stream enabled, scan-out enable, soft resets, a byte taken at the host reset, the host port closed for a core soft reset) each enter a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_reset_*.sync_stage2_reg", "u_host_if.u_link_reset_*.link_reg", "u_bridge.u_link_reset_*.link_reg", "u_scanout.u_*_reset.link_reg", "u_ring.g_crossing_reset[*].u_*_reset.link_reg"]
reason = "a domain reset, and the link reset of the far side of a crossing, reach the other side of the crossing only as data into a two-flop synchronizer of that side, which asserts the side's crossing resets at its own clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is asynchronous and enters every domain through a reset synchronizer with asynchronous assertion and synchronous release; it also clears the crossing reset synchronizers, whose inputs are all low while it is released"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.u_byte_fifo.storage", "u_bridge.u_*_fifo.storage"]
reason = "a FIFO word is read only after the Gray write pointer that covers it has crossed through the read side's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_scanout.u_display.request_line", "u_scanout.u_fetch.done_line"]
reason = "the line number is held while the request or done toggle crosses, and is read only after the toggle's synchronizer shows the change"

[[crossing]]
scheme = "static"
from = ["u_ring.h_active", "u_ring.h_total", "u_ring.h_sync_start", "u_ring.h_sync_end", "u_ring.v_active", "u_ring.v_total", "u_ring.v_sync_start", "u_ring.v_sync_end", "u_ring.guard", "u_ring.fb_row", "u_ring.hold_row"]
reason = "configuration registers may be written only while scan-out is disabled and no tile is in the decoder (interface document, configuration writes during traffic)"
