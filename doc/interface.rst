buxton_iqe interface
====================

buxton_iqe is an IOMMU invalidation-queue engine. Software writes 256-bit
descriptors into a ring in memory and advances the tail register. The engine
fetches them over its AXI4 master, decodes one per cycle in order, and carries
out context-cache, PASID-cache, IOTLB and device-TLB invalidations, invalidation
waits and page group responses. It owns the context and PASID caches, which the
translation slices read and fill over the lookup port. It also writes page
requests from the root ports and translation faults from the IOTLB slices into
two further rings, and announces each ring and each completed wait with an event
message.

This page gives what is seen at the ports and in the registers. All multi-bit
fields are little-endian. A per-port or per-slice bus packs port ``p`` (or slice
``s``) at bits ``[p*W +: W]``.

Parameters
----------

============== ======= ========================================================
name           default meaning
============== ======= ========================================================
``SB_ENTRIES`` 160     device-TLB scoreboard entries, 48 to 160, a multiple of 16
============== ======= ========================================================

Ports
-----

Clocks, resets and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ==== ======================================================
port           dir   bits meaning
============== ===== ==== ======================================================
``clk``        in    1    core clock, 1.1 GHz
``rst_n``      in    1    core-domain reset, active low, asynchronous
``lite_rst_n`` in    1    register-domain reset, active low, asynchronous
``test_mode``  in    1    0 in normal operation; 1 bypasses the reset
                          synchronizers and clocks the register domain from
                          clk. Test mode serves scan. Register values written
                          in it hold, but writes that act once (IQ_HEAD, the
                          STATUS clears and COMPLETE) may be lost.
``scan_en``    in    1    scan shift enable
``scan_in``    in    16   scan chain inputs
``scan_out``   out   16   scan chain outputs (low until the chains are stitched)
============== ===== ==== ======================================================

The register domain runs on ``clk_lite``, which the block divides from ``clk``
(one ``clk_lite`` rising edge on every second ``clk`` rising edge).

AXI4 master (north edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All reads are descriptor fetches and all writes are single beats. IDs, burst
type (INCR), cache and protection attributes are not driven. Integration ties
ARID and AWID to 0, ARBURST and AWBURST to INCR, and ARCACHE, AWCACHE, ARPROT
and AWPROT to the system's values. Responses on each channel therefore return in
order.

================== ===== ==== ==================================================
port               dir   bits meaning
================== ===== ==== ==================================================
``m_axi_arvalid``  out   1
``m_axi_arready``  in    1
``m_axi_araddr``   out   64   32-byte aligned, so bits 4:0 are always 0
``m_axi_arlen``    out   8    beats minus 1, at most 15, so bits 7:4 are 0
``m_axi_arsize``   out   3    always 5 (32 bytes)
``m_axi_rvalid``   in    1
``m_axi_rready``   out   1
``m_axi_rdata``    in    256  one descriptor a beat
``m_axi_rresp``    in    2    SLVERR or DECERR is a fetch error
``m_axi_rlast``    in    1
``m_axi_awvalid``  out   1
``m_axi_awready``  in    1
``m_axi_awaddr``   out   64
``m_axi_awlen``    out   8    always 0
``m_axi_awsize``   out   3    2 (status, event), 4 (fault record), 5 (page request)
``m_axi_wvalid``   out   1
``m_axi_wready``   in    1
``m_axi_wdata``    out   256  the write data on its byte lanes
``m_axi_wstrb``    out   32
``m_axi_wlast``    out   1    equal to ``m_axi_wvalid``
``m_axi_bvalid``   in    1
``m_axi_bready``   out   1
``m_axi_bresp``    in    2    SLVERR or DECERR is a write error
================== ===== ==== ==================================================

AW and W of a write are presented in the same cycle and each is held until its
own handshake. Bits of the address, length and size outputs that the rules
above fix are driven as constants.

AXI4-Lite register slave (north edge, clk_lite)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ==== ==================================================
port               dir   bits meaning
================== ===== ==== ==================================================
``s_axil_awvalid`` in    1
``s_axil_awready`` out   1
``s_axil_awaddr``  in    12   byte address, bits 1:0 ignored
``s_axil_wvalid``  in    1
``s_axil_wready``  out   1
``s_axil_wdata``   in    32
``s_axil_wstrb``   in    4    a register is written only where all four are set
``s_axil_bvalid``  out   1
``s_axil_bready``  in    1
``s_axil_bresp``   out   2    OKAY, or SLVERR (see Resets)
``s_axil_arvalid`` in    1
``s_axil_arready`` out   1
``s_axil_araddr``  in    12
``s_axil_rvalid``  out   1
``s_axil_rready``  in    1
``s_axil_rdata``   out   32
``s_axil_rresp``   out   2    always OKAY
``lite_phase``     out   1    clk domain: high in the core cycle that ends on a
                              ``clk_lite`` rising edge
================== ===== ==== ==================================================

The slave takes one write and one read at a time. AW and W may arrive in either
order or together. A write whose strobes are not all set has no effect and
answers OKAY. An address that holds no register reads 0 and ignores writes.

Lookup port (west edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The translation slices share one request channel with valid and ready. A
lookup is answered on the fourth clock edge after the edge that accepted it,
with no back-pressure. A fill is not answered.

====================== ===== ==== ==============================================
port                   dir   bits meaning
====================== ===== ==== ==============================================
``lk_req_valid``       in    1
``lk_req_ready``       out   1
``lk_req_fill``        in    1    0 lookup, 1 fill
``lk_req_pasid_cache`` in    1    0 context cache, 1 PASID cache
``lk_req_id``          in    4    requester tag, returned with the response
``lk_req_sid``         in    16   source ID (bus 15:8, device and function 7:0)
``lk_req_pasid``       in    20   PASID cache only
``lk_req_did``         in    16   fill only: domain ID of the entry
``lk_req_epoch``       in    8    fill only: the epoch of the miss response
``lk_req_data``        in    128  fill only: the entry
``lk_rsp_valid``       out   1
``lk_rsp_id``          out   4
``lk_rsp_hit``         out   1
``lk_rsp_data``        out   128  the entry on a hit, 0 on a miss
``lk_rsp_epoch``       out   8    the cache's invalidation epoch at the lookup
====================== ===== ==== ==============================================

IOTLB slices (west edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An IOTLB invalidation is presented to all eight slices with one payload. Each
slice takes it with its own valid and ready, and later pulses its ack for one
cycle once the invalidation has taken effect. A slice acknowledges in the order
in which it accepted. The payload is held until every slice has accepted.
At most 63 invalidations await one slice's acknowledgment, and the next waits
for an acknowledgment.

====================== ===== ==== ==============================================
port                   dir   bits meaning
====================== ===== ==== ==============================================
``iotlb_inv_valid``    out   8    one per slice
``iotlb_inv_ready``    in    8
``iotlb_inv_ack``      in    8    one-cycle pulse per completed invalidation
``iotlb_inv_gran``     out   2    1 global, 2 domain, 3 page; with
                                  ``iotlb_inv_pasid_en`` 1 PASID or page
``iotlb_inv_did``      out   16
``iotlb_inv_pasid_en`` out   1    1 for a PASID-based IOTLB invalidation
``iotlb_inv_pasid``    out   20
``iotlb_inv_am``       out   6    address mask, page granularity only
``iotlb_inv_ih``       out   1    invalidation hint
``iotlb_inv_addr``     out   52   page address, bits 63:12
``iotlb_flt_valid``    in    8    one fault report per slice
``iotlb_flt_ready``    out   8
``iotlb_flt_sid``      in    128  16 a slice
``iotlb_flt_pasid``    in    160  20 a slice
``iotlb_flt_pasid_en`` in    8
``iotlb_flt_write``    in    8    0 read, 1 write
``iotlb_flt_exec``     in    8
``iotlb_flt_priv``     in    8
``iotlb_flt_reason``   in    64   8 a slice
``iotlb_flt_addr``     in    416  52 a slice, page address bits 63:12
====================== ===== ==== ==============================================

Root ports (east edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four root ports has an ATS invalidation request channel, a
completion channel without back-pressure, a page request channel and a page
group response channel.

====================== ===== ==== ==============================================
port                   dir   bits meaning
====================== ===== ==== ==============================================
``rp_ats_valid``       out   4    ATS invalidation request
``rp_ats_ready``       in    4
``rp_ats_devid``       out   64   16 a port: the device's requester ID
``rp_ats_itag``        out   20   5 a port
``rp_ats_addr``        out   208  52 a port: address bits 63:12
``rp_ats_size``        out   4    the S bit
``rp_ats_pasid``       out   80   20 a port
``rp_ats_pasid_en``    out   4
``rp_ats_global``      out   4    global bit (PASID form only)
``rp_cpl_valid``       in    4    ATS invalidation completion
``rp_cpl_cid``         in    64   16 a port: completer ID
``rp_cpl_itags``       in    128  32 a port: ITag vector
``rp_prq_valid``       in    4    page request
``rp_prq_ready``       out   4
``rp_prq_devid``       in    64
``rp_prq_pasid``       in    80
``rp_prq_pasid_en``    in    4
``rp_prq_read``        in    4
``rp_prq_write``       in    4
``rp_prq_exec``        in    4
``rp_prq_priv``        in    4
``rp_prq_last``        in    4    last request of its page request group
``rp_prq_group``       in    36   9 a port: page request group index
``rp_prq_addr``        in    208  page address bits 63:12
``rp_prs_valid``       out   4    page group response
``rp_prs_ready``       in    4
``rp_prs_devid``       out   64
``rp_prs_pasid``       out   80
``rp_prs_pasid_en``    out   4
``rp_prs_group``       out   36
``rp_prs_code``        out   16   4 a port: response code
====================== ===== ==== ==============================================

Every input is registered at the edge and every output comes from a register.

Registers
---------

All registers are 32 bits wide. "Core" in the reset column marks a register
that a core reset alone clears (see Resets); every register is cleared by a
register-domain reset. Reserved bits read 0 and ignore writes.

====== ================= ==== ===== ============================================
offset name              type reset meaning
====== ================= ==== ===== ============================================
0x000  ``ID``            RO         0x49514501
0x004  ``CAP``           RO         [7:0] SB_ENTRIES/8, [11:8] wait slots (4),
                                    [15:12] root ports (4), [19:16] IOTLB
                                    slices (8)
0x008  ``CTRL``          RW   core  [0] IQ_EN, [1] PRQ_EN, [2] FLT_EN
0x00C  ``STATUS``        W1C  core  [0] IQE, [1] ITE, [2] IFE, [3] PRO,
                                    [4] FLTO, [5] WRE; [8] IQ_STOPPED (RO):
                                    stopped by an error, or IQ_EN is 0 and
                                    nothing fetched is left to decode
0x010  ``IQ_BASE_LO``    RW         [31:12] base address bits 31:12
0x014  ``IQ_BASE_HI``    RW         base address bits 63:32
0x018  ``IQ_SIZE``       RW         [3:0] log2 of the ring's descriptors, 4 to
                                    15; reset 4, and a smaller value is stored
                                    as 4 (the same for PRQ_SIZE and FLT_SIZE)
0x01C  ``IQ_HEAD``       RW   core  [14:0] next descriptor to be decoded
0x020  ``IQ_TAIL``       RW   core  [14:0] descriptor after the last valid one
0x024  ``IQ_ERR``        RO   core  [14:0] descriptor of the recorded error,
                                    [18:16] its cause: with IQE 1 unknown type,
                                    2 malformed, 3 device on no root port,
                                    6 reserved bit set; with IFE 4 fetch error;
                                    with ITE 5 timeout
0x028  ``ATS_TIMEOUT``   RW         [6:0] device-TLB timeout in units of 4,096
                                    cycles, 1 to 127 (0 reads as 1); reset 16
0x030  ``RP_BUS0``..     RW         one per root port at 0x030, 0x034, 0x038,
0x03C  ``RP_BUS3``                  0x03C: [7:0] first bus, [15:8] last bus,
                                    [31] enable
0x040  ``PRQ_BASE_LO``   RW         [31:12] base address bits 31:12
0x044  ``PRQ_BASE_HI``   RW
0x048  ``PRQ_SIZE``      RW         [3:0] log2 of the ring's records, 4 to 15
0x04C  ``PRQ_HEAD``      RW   core  [14:0] next record software will read
0x050  ``PRQ_TAIL``      RO   core  [14:0] next record the engine will write
0x060  ``FLT_BASE_LO``   RW         [31:12]
0x064  ``FLT_BASE_HI``   RW
0x068  ``FLT_SIZE``      RW         [3:0] log2 of the ring's records, 4 to 15
0x06C  ``FLT_HEAD``      RW   core  [14:0]
0x070  ``FLT_TAIL``      RO   core  [14:0]
0x074  ``TO_INFO``       RO   core  first timeout: [15:0] device ID, [17:16]
                                    root port, [22:18] ITag
0x078  ``TO_ADDR_LO``    RO   core  its address bits 31:12 in [31:12]
0x07C  ``TO_ADDR_HI``    RO   core  its address bits 63:32
0x080  ``EV_ADDR_LO``    RW         one group of four per event source at
0x084  ``EV_ADDR_HI``    RW         0x080 (fault), 0x090 (page request) and
0x088  ``EV_DATA``       RW         0x0A0 (invalidation completion). Address
0x08C  ``EV_CTRL``       RW   core  bits 1:0 are ignored. EV_CTRL: [0] MASK
                                    (reset 1), [1] PENDING (RO), [2] IN_FLIGHT
                                    (RO), [31] COMPLETE (write 1, reads 0)
0x0C0  ``UNMATCHED``     RO   core  [15:0] completions that matched no entry,
                                    saturating
0x0C4  ``DROPPED``       RO   core  [15:0] page requests dropped, [31:16]
                                    faults dropped, each saturating
====== ================= ==== ===== ============================================

IQ_HEAD can be written only while IQ_EN is 0 or the queue is stopped by an
error; at other times the write is ignored (OKAY). A write while IQ_EN is 0
but decode is still using up fetched descriptors (IQ_STOPPED still 0) takes
effect at once. The descriptors decoded before it are carried out and the other
fetched ones are discarded, and which are which depends on timing, so software
must wait for IQ_STOPPED before it writes IQ_HEAD. Writing 1 to an error bit of
STATUS clears it, and once IQE, ITE and IFE are all clear the queue restarts
from IQ_HEAD. A hardware event that sets a STATUS bit in the same cycle as a
software clear wins, and the bit stays set. PRO, FLTO and WRE do not stop the
queue.

IQ_ERR reads 0 until the first error after a reset. An error that sets IQE, IFE
or ITE while all three are clear is recorded there, and the record stays after
the bits are cleared, until the next such error replaces it. A timeout while one
of the three is set is not recorded. IQ_ERR and IQ_HEAD change in the same core
cycle as the STATUS bit that the error sets (at a timeout, TO_INFO and TO_ADDR
as well), so software that has seen the bit set, or has received the fault
event, reads them already updated.

Formats
-------

Descriptors
~~~~~~~~~~~

A descriptor is 256 bits. Bits 3:0 give the type, and the table lists the
fields of each known type. Every other bit is reserved and must be 0.

======= ============================= =========================================
type    descriptor                    fields
======= ============================= =========================================
0x1     context-cache invalidation    [5:4] granularity: 1 global, 2 domain
                                      (DID), 3 device (DID and SID);
                                      [31:16] DID; [47:32] SID
0x2     IOTLB invalidation            [5:4] granularity: 1 global, 2 domain,
                                      3 page; [31:16] DID; [69:64] AM;
                                      [70] IH; [127:76] address 63:12
0x3     device-TLB invalidation       [31:16] device ID; [64] S;
                                      [127:76] address 63:12
0x5     invalidation wait             [4] IF (event), [5] SW (status write),
                                      [6] FN (fence); [63:32] status data;
                                      [127:66] status address 63:2
0x6     PASID-IOTLB invalidation      [5:4] granularity: 1 PASID, 3 page;
                                      [31:16] DID; [51:32] PASID; [69:64] AM;
                                      [70] IH; [127:76] address 63:12
0x7     PASID-cache invalidation      [5:4] granularity: 1 global, 2 domain,
                                      3 PASID (DID and PASID); [31:16] DID;
                                      [51:32] PASID
0x8     PASID-device-TLB invalidation [4] G (global); [31:16] device ID;
                                      [51:32] PASID; [64] S;
                                      [127:76] address 63:12
0x9     page group response           [31:16] device ID; [51:32] PASID;
                                      [52] PASID present; [63:60] response
                                      code; [72:64] group index
======= ============================= =========================================

The reserved bits of each type, derived from the table above (which governs),
are:

======= ======================================================================
type    reserved bits
======= ======================================================================
0x1     15:6, 255:48
0x2     15:6, 63:32, 75:71, 255:128
0x3     15:4, 63:32, 75:65, 255:128
0x5     31:7, 65:64, 255:128
0x6     15:6, 63:52, 75:71, 255:128
0x7     15:6, 255:52
0x8     15:5, 63:52, 75:65, 255:128
0x9     15:4, 59:53, 255:73
======= ======================================================================

A field that the table lists is never reserved, even where its descriptor's
granularity does not use it. The DID and SID of a global context-cache
invalidation, for example, may hold any value and are ignored. Granularities 1
and 2 of an IOTLB invalidation, and granularity 1 of a PASID-IOTLB invalidation,
send 0 in ``iotlb_inv_am`` and ``iotlb_inv_addr``. Every other port field
carries the descriptor's field, used or not. Where several enabled ranges hold a
device's bus (device ID bits 15:8), the lowest root port takes it.

Descriptor errors
~~~~~~~~~~~~~~~~~

Types 0x0, 0x4 and 0xA to 0xF are unknown, whatever their other bits hold. A
descriptor of a known type with any of its reserved bits set is in error too,
for example a device-TLB invalidation with bit 140 set or an IOTLB
invalidation with a bit of 63:32 set. A granularity that the table does not
list, or an address mask above 52 on a page granularity, is malformed. A
device-TLB or PASID-device-TLB invalidation, or a page group response, whose
device bus lies in no enabled root-port range has its device on no root port.

The engine stops decode at such a descriptor and reports it in STATUS.IQE and
IQ_ERR. IQ_HEAD then holds the descriptor's index, and every descriptor before
it is carried out as usual. A descriptor whose read beat came with SLVERR or
DECERR stops decode in the same way, with STATUS.IFE in place of IQE, whatever
its data holds. Where more than one error holds for a descriptor, IQ_ERR gives
the first cause in this order:

===== ============================ ==========================================
cause error                        holds for
===== ============================ ==========================================
4     fetch error                  a descriptor read with SLVERR or DECERR
1     unknown type                 types 0x0, 0x4 and 0xA to 0xF
6     reserved bit set             a known type with a reserved bit set
2     malformed                    granularity in types 0x1, 0x2, 0x6 and
                                   0x7, address mask in types 0x2 and 0x6 at
                                   granularity 3
3     device on no root port       types 0x3, 0x8 and 0x9
===== ============================ ==========================================

A fenced wait with bit 64 set, for example, stops decode with cause 6 and
takes no wait slot, and a context-cache invalidation with granularity 0 and
bit 255 set reports cause 6, not 2.

A descriptor in error is not decoded, and the report is its only effect. Nothing
of it reaches a port or memory: no cache epoch advances and ``lk_req_ready``
does not fall, it takes no scoreboard entry, ITag or wait slot and joins no
wait's pending set, and it writes no status and raises no event of its own. The
report raises the fault event source.

Decode checks a descriptor once the descriptor before it has been decoded, even
while that one still waits for its target (during the quarantine, behind a full
port queue or allocation pipeline, or while its cache is busy with earlier
walks). A descriptor in error waits for no target, so it is reported at once,
and older descriptors that are still waiting are carried out afterwards. A
descriptor behind a fenced wait is checked only after the wait retires. A fetch
error is likewise reported when decode reaches its descriptor, not when the
beat arrives. A descriptor that is discarded before decode reaches it (after an
earlier error, a timeout or a write to IQ_HEAD) is never reported.

At a descriptor or fetch error, fetching stops. Reads already issued complete,
and their beats are accepted and discarded along with every fetched descriptor
that has not been decoded. When the queue restarts it reads the ring again from
IQ_HEAD, so a descriptor that software has corrected in memory is read anew.

Page request record
~~~~~~~~~~~~~~~~~~~

Each page request is written as one 32-byte beat at ring base plus 32 times the
tail.

======== ====================================================================
bits     field
======== ====================================================================
15:0     device ID
35:16    PASID
36       PASID present
37       read
38       write
39       execute
40       privileged
41       last request of the group
50:42    group index
53:52    root port
127:76   page address 63:12
255:128  0
======== ====================================================================

Fault record
~~~~~~~~~~~~

Each fault is written as one 16-byte write at ring base plus 16 times the tail.

======== ====================================================================
bits     field
======== ====================================================================
15:0     source ID
35:16    PASID
36       PASID present
37       write
38       execute
39       privileged
47:40    fault reason
50:48    reporting slice
115:64   page address 63:12
======== ====================================================================

Event message
~~~~~~~~~~~~~

An event is a 4-byte write of EV_DATA to the source's EV_ADDR.

Operation
---------

Invalidation queue
~~~~~~~~~~~~~~~~~~

While IQ_EN is set and the queue is not stopped, the engine fetches descriptors
from IQ_HEAD up to IQ_TAIL, wrapping at the ring's size, and carries them out in
order. IQ_HEAD advances as descriptors are decoded. Fetches never cross a 4 KB
boundary or the ring's end, and use bursts of up to 16 beats with up to four in
flight. Clearing IQ_EN stops fetching after the reads in flight, and decode
stops once the fetched descriptors are used up. A tail written behind the head
makes the engine fetch round the ring; software must not do that.

Each invalidation is sent when decoded, in order within its kind. A context- or
PASID-cache invalidation walks that cache (global: 256 cycles, selective: up to
512). An IOTLB invalidation is broadcast to the eight slices. A device-TLB
invalidation takes a scoreboard entry and is sent as an ATS request on the root
port whose bus range holds the device. A page group response is sent on that
port's response channel.

A wait takes one of four wait slots. It is complete when every device-TLB
invalidation decoded before it has completed, every IOTLB invalidation decoded
before it has been acknowledged by all eight slices, and every cache walk
decoded before it has finished. Waits retire in order. On retiring, a wait with
SW writes its status data to its status address, and a wait with IF raises the
invalidation completion event after that write's response. With FN set, decode
stops at the wait until it retires. A wait with neither SW nor IF retires
silently. IQ_HEAD can pass waits that have not retired, and a timeout moves it
back to the oldest of them, so software counts the ring's free slots up to the
oldest wait that has not retired, not up to IQ_HEAD.

Device-TLB invalidations, ITags and timeouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scoreboard entry ``i`` always uses ITag ``i mod 32``. An invalidation takes the
lowest free entry whose ITag the same device does not hold, so a device holds at
most 32 invalidations, and an ITag is never held twice by one device. A
completion frees its entry for allocation one cycle before it frees the entry's
ITag for its device, so an allocation in that cycle may pass over a lower entry
whose ITag the device has just given up. When no such entry is free, the
invalidation waits in the scoreboard's allocation pipeline, which holds
device-TLB invalidations and waits, and decode goes on until three more of those
stand behind it. Invalidations of other kinds decoded meanwhile are sent, since
order is kept only within a kind. A wait that finds all four wait slots busy
waits in the pipeline in the same way. A completion on root port ``p`` clears
every entry of port ``p`` whose device ID equals the completer ID and whose ITag
bit is set in the vector, so one completion may answer several invalidations. A
completion that clears no entry is counted in UNMATCHED and dropped. A second
copy of a completion therefore counts as unmatched, and so does a completion
that arrives before the port has accepted the request it answers. A late
completion that releases a held entry counts as matched. Completions dropped
during the quarantine after a core reset are not counted.

An entry that has not completed after its timeout period times out. Periods are
counted in ticks of a free-running 4,096-cycle prescaler, and a period is
ATS_TIMEOUT + 1 ticks (ATS_TIMEOUT at the start of the period). The first tick
after the event that starts a period is the period's first tick, so a period
ends between ATS_TIMEOUT x 4,096 and (ATS_TIMEOUT + 1) x 4,096 cycles after the
event. The age of an entry starts at its allocation and starts again when the
root port accepts its request, so a sent request times out one period after it
left, and one that was never sent one period after allocation. The report
follows the lapse by up to 16 cycles, and timeouts are reported one at a time.
Each root port's issue queue holds 16 entry numbers, and decode also waits while
the queue of the device's port is full. A timeout:

* sets STATUS.ITE and, for the first timeout since ITE was last clear,
  TO_INFO and TO_ADDR, and IQ_ERR if IQE, ITE and IFE were all clear (its
  index is then the new IQ_HEAD);
* stops decode and discards every fetched descriptor that has not been decoded;
* aborts every wait in the scoreboard's allocation pipeline, the slot whose
  pending set holds the entry, and every slot behind it, without status writes
  or events;
* sets IQ_HEAD to the oldest aborted wait, or else to the next descriptor that
  would have been decoded;
* discards the entry's ATS request if the root port is not yet offered it; a
  request already presented stays valid until the port takes it.

A timeout does all of this also when decode is already stopped by a descriptor
or fetch error. IQ_HEAD then moves back to the oldest aborted wait, if there is
one, and IQ_ERR keeps the error.

The timed-out entry then stays held, with its ITag, for that device until its
late completion arrives, or until its age reaches two periods
(2 x ATS_TIMEOUT + 2 ticks), counted from the acceptance of its request if it
was sent (also where the port takes it after the timeout) and from its
allocation if it was not. The entry is
never released while its number is still queued for the port. A held entry
is never part of a later wait's pending set, and its release completes no wait.
Software restarts the queue by writing IQ_HEAD if it wishes and clearing ITE, and
must resubmit the invalidation that timed out.

Descriptors from the new IQ_HEAD up to the point where decode stopped were
carried out before the timeout, apart from the aborted waits, and they are
carried out again after the restart. Invalidations repeat harmlessly, but a page
group response is sent a second time, and the device can take it for the
response to a newer group with the same index. To avoid this, software sets FN
on the last wait ahead of each page group response, so that decode carries out
nothing behind a wait that a timeout later aborts. When an error stopped decode
first, the repeated descriptors are those from IQ_HEAD to the one before the
index in IQ_ERR, and software may instead overwrite the page group responses
among them with waits that have IF, SW and FN clear before it restarts.

These rules rest on two properties of the system. A device answers an
invalidation within two timeout periods of the root port accepting it, or never.
A root port presents exactly one completion for each request, so a device's
completion that comes in several messages is merged there. A second copy of a
completion is counted as unmatched only while no newer invalidation of that
device holds the ITag; after that it would clear the newer one.

Caches
~~~~~~

Each cache has 256 sets of four ways. A context entry is found by source ID (set
from bits 7:0, tag from bits 15:8), a PASID entry by source ID and PASID (set
from PASID bits 7:0 XOR source ID bits 7:0). A fill writes the way that already
holds the key, else an invalid way, else a pseudo-random way.

In the cycle after a cache invalidation is decoded, ``lk_req_ready`` falls and
that cache's epoch advances. The walk starts once every accepted lookup has
answered and every accepted fill has been written, and ``lk_req_ready`` rises
when no walk is pending or running. A fill whose epoch differs from the cache's
epoch when it is accepted is dropped. A fill takes the port for four cycles
(``lk_req_ready`` is low in the three cycles after it is accepted). A lookup and
a fill of one key in flight together answer from the cache as it was when the
lookup read it.

Page requests, faults and events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Page requests are taken round-robin from the four ports into a 64-record buffer
and written to the ring in arrival order. Faults are taken round-robin from the
eight slices into a 128-record buffer. A ring is full when the tail is one
record behind the head. A record takes its ring slot when it enters the buffer,
and is dropped there and counted in DROPPED if its ring is disabled, or full
counting the records buffered ahead of it. A dropped page request that is last
in its group gets a page group response with code 0 (success) on its own port,
so that the device does not wait forever. The tail moves when the record's write
response arrives. While PRQ_EN or FLT_EN is 0 the records are dropped without
setting PRO or FLTO.

Each event source sends one message and then holds later events as PENDING until
software writes COMPLETE. A pending event is sent once no message is in flight
and MASK is clear. The fault source is raised by a fault tail move and by IQE,
ITE and IFE; the page request source by a page request tail move; the
invalidation completion source by a wait with IF.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A completion and an allocation of the same entry in one cycle: the completion
  clears the old invalidation first, and the allocation takes the entry from
  the next cycle.
* Page group responses from descriptors and automatic ones on one port: the
  automatic one goes first.
* Writes to memory are taken in the order wait status, event messages, fault
  records, page request records when they compete in one cycle, each source
  round-robin within its kind.
* A register write and a hardware update of the same STATUS bit: the hardware
  update wins. A register write to IQ_HEAD and a timeout in one cycle: the
  timeout's head wins.
* A descriptor error and a timeout in one cycle: the timeout is taken, and the
  descriptor is discarded unreported with the other fetched descriptors. It is
  checked again when decode reaches it after the restart.
* A register write to IQ_HEAD and a descriptor error in one cycle, which can
  happen only while IQ_EN is 0 and IQ_STOPPED still reads 0: the write wins, and
  the descriptor is discarded unreported.
* Page requests and faults from several ports or slices in one cycle enter in
  round-robin order. Their order in memory across ports is otherwise free.

Resets
------

A joint reset (both ``rst_n`` and ``lite_rst_n`` low) is the power-on reset. It
must last at least 32 ``clk`` cycles with ``clk`` running. The divider is held
for the first 8 cycles and then runs, so the register domain is clocked and
reset during the rest. All state is cleared, including the AXI4 master's channel
logic and the cache epochs. A walk of both caches follows, as after a core
reset, so the epochs read 1 once ``lk_req_ready`` rises.

A core reset alone (``rst_n`` low, ``lite_rst_n`` high) clears the engine, the
registers marked "core", the scoreboard, the wait slots and the record buffers,
and starts a walk of both caches after its release. It keeps the cache epochs,
which advance for that walk, so a fill fetched before the reset is dropped.
During the reset the lookup, IOTLB fault, page request and completion inputs are
not taken (``lk_req_ready``, ``iotlb_flt_ready`` and ``rp_prq_ready`` are low)
and every output valid is low, except on the AXI4 master. The AXI4 master
completes every handshake it has started, accepts R beats and B responses until
nothing is outstanding, and only then lets the engine leave reset. Once the
engine leaves reset, the scoreboard and IOTLB counts stay in quarantine until
the (2 x ATS_TIMEOUT + 3)th prescaler tick after the engine leaves reset, at
least two timeout periods (2 x (ATS_TIMEOUT + 1) x 4,096 cycles): no device-TLB
or IOTLB invalidation is sent, and completions and IOTLB acks are dropped.
Decode runs, and stalls at the first device-TLB or IOTLB invalidation until the
quarantine ends. While the register domain sees the engine in reset (through its
own synchronizer, from about 4 ``clk_lite`` cycles after ``rst_n`` falls until
about 4 ``clk_lite`` cycles after the engine leaves reset, which waits for the
AXI4 drain), a write to a "core" register answers SLVERR and has no effect, and
a read returns its reset value. Other registers are written normally. The first
write in the first ``clk_lite`` cycle after that synchronizer releases takes
effect with OKAY.

A register-domain reset alone (``lite_rst_n`` low, ``rst_n`` high) returns every
register to its reset value, which disables the queues. The registers that the
engine keeps (IQ_HEAD, IQ_ERR, the STATUS bits, TO_*, PRQ_TAIL, FLT_TAIL,
UNMATCHED, DROPPED and the event sources' PENDING and IN_FLIGHT) are cleared
through a synchronizer into the core domain, a few cycles after the register
domain. Page requests and faults that are buffered and not yet being written
are dropped without setting PRO or FLTO, and fetched descriptors that have not
been decoded are discarded. A record already handed to the write channel is
written to its old slot, and its response moves no tail. The AXI4-Lite channels are not ready during the
reset, and ``s_axil_bvalid`` and ``s_axil_rvalid`` are low. The engine finishes
its AXI transactions in flight, stops fetching, and keeps its scoreboard and
wait slots, so work already decoded completes. Decode is stopped during the
reset, so no descriptor or fetch error is reported. Because the registers that
record them are held clear, a completion event or a timeout during the reset is
not reported either, and a buffered page request that is last in its group gets
no automatic response. Software that resets the register domain alone therefore
also restarts the devices' page request interfaces. The first access in the first
``clk_lite`` cycle after release is accepted normally.

A core reset reaches the engine three ``clk`` cycles after ``rst_n`` falls, and
the engine leaves reset five cycles after ``rst_n`` rises, or later while the
AXI4 drain goes on. The register domain's reset reaches its logic two
``clk_lite`` cycles after ``lite_rst_n`` falls and releases four cycles after it
rises. Every ready output is already low at the edge at which the
logic behind it enters reset, so no transfer is accepted by logic in reset.
