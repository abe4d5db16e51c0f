design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/vdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdp_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = "$macro_views/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]
lib = "$macro_views/fakeregfile_32x46.lib"


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit and word-aligned, so the byte offset within a word is ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_csr.acknowledge_reg"]
reason = "the four-phase request and acknowledge, each through vdp_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_one_reg", "u_core_reset.stage_two_reg"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through vdp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage_one_reg", "u_apb_reset.stage_two_reg"]
modes = ["func"]
reason = "APB reset, asserted asynchronously and released through vdp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_csr.core_up_reg"]
reason = "the core's out-of-reset level, synchronised by vdp_sync into the APB domain, where it clears the request and refuses accesses"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr[*]_reg", "u_apb.request_wdata[*]_reg", "u_apb.request_write_reg"]
reason = "held from before the request rises until after the acknowledge is seen, and read only when the synchronised request is high"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_rdata[*]_reg", "u_csr.response_error_reg"]
to = ["u_apb.prdata[*]_reg", "u_apb.error_q_reg"]
reason = "written before the acknowledge rises and held until the request falls, and captured only when the synchronised acknowledge is high"
