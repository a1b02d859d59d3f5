[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan and global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite burst, protection and lock are accepted and ignored, as the interface specification states; htrans[0] only tells BUSY from IDLE and SEQ from NONSEQ, which the slave answers alike"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_stage2"]
reason = "the synchronized core reset, taken into the fabric domain through its own synchronizer so that the slave answers core-space accesses with ERROR while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done"]
reason = "memory-test done level, synchronized into the fabric domain for the interrupt status"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wr_gray", "u_req_fifo.wr_open", "u_req_fifo.wr_hold", "u_req_fifo.rd_gray", "u_req_fifo.rd_open", "u_req_fifo.rd_hold", "u_rsp_fifo.wr_gray", "u_rsp_fifo.wr_open", "u_rsp_fifo.wr_hold", "u_rsp_fifo.rd_gray", "u_rsp_fifo.rd_open", "u_rsp_fifo.rd_hold"]
reason = "Gray pointers and flush handshake flags of the clock-crossing FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.entry", "u_rsp_fifo.entry"]
reason = "FIFO words, read only at a pointer that follows the synchronized write pointer"
