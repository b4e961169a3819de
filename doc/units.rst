Unit boundaries
===============

This page fixes the signals between the units of buxton_iqe. Port lists of the
units follow it; a unit may add signals to a neighbour only by agreement in
this page. All unit ports are in the ``clk`` domain unless stated, all resets
are synchronous and active low, and a valid/ready pair transfers when both are
high at a rising edge. Parameters pass down from the top (``SB_ENTRIES``).

Common signals
--------------

Made in the top from ``iqe_reset_sync``, ``iqe_clk_div`` and the reset control
(``iqe_reset_ctl``, owned with the top).

======================= ======================================================
signal                  meaning
======================= ======================================================
``engine_rst_early_n``  engine reset one cycle ahead, from the reset control.
                        Asserted two cycles after ``rst_n`` falls; released
                        only when the core reset has been released and both
                        AXI channel blocks report idle. It feeds the engine
                        reset registers and, as ``rst_early_n``, clears the
                        ready registers of ``iqe_lookup_port``,
                        ``iqe_fault`` and ``iqe_prq``, so each ready is low
                        at the edge at which its unit enters reset. The
                        lookup port's ready also waits for the port's own
                        reset, because the caches ask for their restart walk
                        only once they are out of reset
``reset_copy_<unit>_n`` the engine reset as each unit takes it on ``rst_n``:
                        one register per unit instance in the top, fed from
                        ``engine_rst_early_n``, so every unit enters reset
                        three cycles after ``rst_n`` falls and leaves it on
                        the same edge. The reset control keeps a register of
                        its own (``engine_rst_n``) for the quarantine, and
                        ``engine_rst_copy_n`` for the register domain's
                        synchronizer
``joint_rst_n``         low while both domains are in reset (power-on reset).
                        Resets the AXI channel logic and the cache epochs only
``lite_reset_core_n``   the register-domain reset through a ``clk``
                        synchronizer. While it is low, decode, ``iqe_prq``,
                        ``iqe_fault``, ``iqe_event``, ``iqe_axi_wr`` and
                        ``iqe_scoreboard`` clear the registers that the engine
                        keeps for the register file (see Register-domain
                        reset in the engine)
``quarantine``          high from the engine's reset release until the
                        (2 x ATS_TIMEOUT + 3)th timeout tick (scoreboard and
                        IOTLB unit)
``timeout_tick``        one-cycle pulse every 4,096 cycles, free-running from
                        ``joint_rst_n``
``lite_take``           high in the core cycle that ends on a clk_lite rising
                        edge (the internal copy of ``lite_phase``). A core
                        register takes a register-domain strobe only in a
                        cycle with ``lite_take`` high, so it is taken exactly
                        once
``test_enable``         ``scan_en``, to the test enable of every clock gate
======================= ======================================================

Register domain and configuration
---------------------------------

``iqe_regs`` runs on ``clk_lite`` with ``lite_reset_n`` (synchronized register
reset) and ``core_reset_seen_n`` (the core reset as seen through a clk_lite
synchronizer). Configuration outputs are registers on clk_lite read directly
by the core domain (timed as synchronous paths):
``cfg_iq_en, cfg_prq_en, cfg_flt_en, cfg_iq_base[63:12], cfg_iq_size[3:0],
cfg_iq_tail[14:0], cfg_ats_timeout[6:0], cfg_rp_first[4][7:0] (packed 32),
cfg_rp_last (32), cfg_rp_enable[3:0], cfg_prq_base[63:12], cfg_prq_size[3:0],
cfg_prq_head[14:0], cfg_flt_base[63:12], cfg_flt_size[3:0], cfg_flt_head[14:0],
cfg_ev_addr[3][63:2] (packed 186), cfg_ev_data (packed 96), cfg_ev_mask[2:0]``.

Strobes (registers on clk_lite, high for one clk_lite cycle, taken with
``lite_take``): ``wr_iq_head`` with ``wr_iq_head_value[14:0]``,
``wr_status_clear[5:0]`` (the W1C bits of STATUS), ``wr_ev_complete[2:0]``.

Core-domain values that the registers read back: ``st_status[5:0]``,
``st_iq_stopped``, ``st_iq_head[14:0]``, ``st_iq_err[18:0]`` (index and cause
as in IQ_ERR), ``st_to_info[22:0]``, ``st_to_addr[63:12]``,
``st_prq_tail[14:0]``, ``st_flt_tail[14:0]``, ``st_ev_pending[2:0]``,
``st_ev_in_flight[2:0]``, ``st_unmatched[15:0]``, ``st_prq_dropped[15:0]``,
``st_flt_dropped[15:0]``.

Status bits are owned where they are set: IQE, ITE, IFE, IQ_HEAD, IQ_ERR and
TO_* in ``iqe_decode``; PRO in ``iqe_prq``; FLTO in ``iqe_fault``; WRE in
``iqe_axi_wr``. Each takes its bit of ``wr_status_clear`` (with ``lite_take``).

Register-domain reset in the engine
-----------------------------------

While ``lite_reset_core_n`` is low, each unit holds the registers that it keeps
for the register file at their reset values:

================== ============================================================
unit               cleared while ``lite_reset_core_n`` is low
================== ============================================================
``iqe_decode``     IQ_HEAD, IQ_ERR, TO_INFO, TO_ADDR, IQE, ITE and IFE, and the
                   fetched descriptors that are not yet decoded
``iqe_prq``        PRQ_TAIL, the page request drop count and PRO
``iqe_fault``      FLT_TAIL, the fault drop count and FLTO
``iqe_event``      PENDING and IN_FLIGHT of every source
``iqe_axi_wr``     WRE
``iqe_scoreboard`` UNMATCHED
================== ============================================================

The records in the page request and fault macros are dropped, and their
buffer credits return at once. A request or fault that reaches the ring check
stage during the reset is dropped there without being counted, and a last page
request still gets its automatic response. A record already presented to
``iqe_axi_wr``, and every record that it has taken, is still written to the
slot it was given. ``iqe_prq`` and ``iqe_fault`` count these records as stale,
and their responses move no tail and raise no event, so both rings start again
from slot 0. A message already in the event writer register is still written,
and no new one is sent during the reset. Dispatched descriptors, the scoreboard
entries and the wait slots are kept, so work already decoded completes.

Unit ports
----------

The reset inputs of each unit, as the top connects them. A unit's ``rst_n``
(and ``engine_rst_n`` of ``iqe_axi_wr``) is its own ``reset_copy_<unit>_n``.

=================== ========================================================
unit                reset inputs
=================== ========================================================
``iqe_fetch``       ``rst_n``, ``joint_rst_n``
``iqe_decode``      ``rst_n``, ``lite_reset_core_n``
``iqe_lookup_port`` ``rst_n``, ``rst_early_n``
``iqe_ctx_cache``   ``rst_n``, ``joint_rst_n``
``iqe_pasid_cache`` ``rst_n``, ``joint_rst_n``
``iqe_iotlb_inv``   ``rst_n``
``iqe_scoreboard``  ``rst_n``, ``lite_reset_core_n``
``iqe_ats_issue``   ``rst_n``
``iqe_wait``        ``rst_n``
``iqe_prq``         ``rst_n``, ``rst_early_n``, ``lite_reset_core_n``
``iqe_fault``       ``rst_n``, ``rst_early_n``, ``lite_reset_core_n``
``iqe_event``       ``rst_n``, ``lite_reset_core_n``
``iqe_axi_wr``      ``joint_rst_n``, ``engine_rst_n``, ``lite_reset_core_n``
=================== ========================================================

Descriptor path
---------------

``iqe_fetch`` to ``iqe_decode``: ``desc_valid``, ``desc_ready``,
``desc_data[127:0]``, ``desc_reserved``, ``desc_index[14:0]``,
``desc_fetch_error`` (the beat came with an error response; its data is not
used). ``desc_reserved`` is high when a reserved bit of the descriptor's type
is set, bits 255:128 included. It may take any value for an unknown type,
which decode reports by its type. It is held in the queue entry beside the
descriptor, so it reaches decode from a register.

``iqe_decode`` to ``iqe_fetch``: ``fetch_run`` (fetch may issue reads),
``fetch_flush`` (one-cycle pulse: drop every buffered descriptor and every R
beat still owed by reads issued before it, then restart at
``fetch_restart_index[14:0]`` when ``fetch_run`` is high).

``iqe_fetch`` also reports ``fetch_idle`` (no read outstanding) to the reset
control.

Decode dispatch
---------------

Each target takes its request with valid/ready. Decode issues at most one a
cycle and stalls on the target's ready.

* Context cache: ``ctx_inv_valid``, ``ctx_inv_ready``, ``ctx_inv_gran[1:0]``,
  ``ctx_inv_did[15:0]``, ``ctx_inv_sid[15:0]``.
* PASID cache: ``pasid_inv_valid``, ``pasid_inv_ready``,
  ``pasid_inv_gran[1:0]``, ``pasid_inv_did[15:0]``, ``pasid_inv_pasid[19:0]``.
* IOTLB unit: ``iotlb_req_valid``, ``iotlb_req_ready``, ``iotlb_req_gran``,
  ``_did``, ``_pasid_en``, ``_pasid``, ``_am``, ``_ih``, ``_addr[51:0]`` (as
  the ports).
* Scoreboard allocation pipeline, for device-TLB invalidations and waits in
  order: ``alloc_valid``, ``alloc_ready``, ``alloc_wait`` (1 for a wait),
  ``alloc_index[14:0]`` (descriptor index), device-TLB fields
  ``alloc_devid[15:0]``, ``alloc_port[1:0]``, ``alloc_addr[51:0]``,
  ``alloc_size``, ``alloc_pasid[19:0]``, ``alloc_pasid_en``, ``alloc_global``,
  wait fields ``alloc_event`` (IF), ``alloc_status_write`` (SW),
  ``alloc_fence`` (FN), ``alloc_status_data[31:0]``,
  ``alloc_status_addr[63:2]``.
* Page group responses, to ``iqe_prq``: ``prs_req_valid``, ``prs_req_ready``,
  ``prs_req_port[1:0]``, ``prs_req_devid``, ``prs_req_pasid``,
  ``prs_req_pasid_en``, ``prs_req_group[8:0]``, ``prs_req_code[3:0]``.

Fence and timeout
-----------------

``iqe_wait`` to ``iqe_decode``: ``fence_retired`` (pulse: the oldest fenced
wait retired). Decode stops after dispatching a fenced wait until this pulse or
the next ``sb_timeout``. An aborted wait gives no pulse. A timeout aborts the
fenced wait wherever it is (decode's dispatch register, the allocation pipeline
or a slot), so decode drops its hold on ``sb_timeout`` itself, also while
``lite_reset_core_n`` is low, when it otherwise ignores the timeout.

``iqe_scoreboard`` to ``iqe_decode``: ``sb_timeout`` (pulse, at most one per
cycle), ``sb_timeout_devid[15:0]``, ``sb_timeout_port[1:0]``,
``sb_timeout_itag[4:0]``, ``sb_timeout_addr[51:0]``, ``sb_abort_head_valid``
and ``sb_abort_head[14:0]`` (index of the oldest wait aborted by this timeout,
from the allocation pipeline or the slots). Decode stops with ITE, flushes
fetch and sets IQ_HEAD to ``sb_abort_head`` when valid, else to its next
undecoded index. ``iqe_decode`` to ``iqe_scoreboard``: ``decode_flush`` (pulse
in the cycle after ``sb_timeout``; the scoreboard drops waits still in its
pipeline). The scoreboard, wait and ATS units agree the rest among themselves.

Wait completion inputs
----------------------

* From the IOTLB unit: ``iotlb_outstanding[8][5:0]`` (packed 48: invalidations
  accepted from decode and not yet acknowledged, per slice) and
  ``iotlb_ack_taken[7:0]`` (acks counted this cycle, never during quarantine).
  Decode's requests stall while any count is 63.
* From each cache: ``ctx_issued_seq[3:0]``, ``ctx_done_seq[3:0]`` and the
  same for PASID. A cache increments issued when it accepts an invalidation and
  done when that walk has finished, and holds at most three walks outstanding.
  A wait has finished with a cache when its stored issued value is equal to or
  older than done (4-bit modular, with at most three outstanding).

Memory writes
-------------

Each writer has a request channel to ``iqe_axi_wr``: ``*_wr_valid``,
``*_wr_ready``, ``*_wr_addr[63:0]``, ``*_wr_size[2:0]`` (2, 4 or 5),
``*_wr_data[..]`` (right-aligned: 32 bits for status and events, 128 for a
fault record, 256 for a page request), and a response ``*_wr_done`` (pulse)
with ``*_wr_error``, returned in request order for that writer. Writers are
``status`` (``iqe_wait``), ``event`` (``iqe_event``), ``fault`` and ``prq``.
``iqe_axi_wr`` places the data on the byte lanes of the address, makes the
strobes and owns the AW, W and B channels. It reports ``write_idle`` (nothing
outstanding) to the reset control.

Events
------

``iqe_event`` takes raise pulses ``ev_raise[2:0]`` (0 fault, 1 page request,
2 invalidation completion): the fault source from ``iqe_fault`` (tail moved)
OR ``iqe_decode`` (IQE, ITE or IFE newly set), the page request source from
``iqe_prq`` (tail moved), the completion source from ``iqe_wait``.

Root-port and slice ports
-------------------------

``iqe_ats_issue`` drives ``rp_ats_*``; ``iqe_scoreboard`` takes ``rp_cpl_*``;
``iqe_prq`` takes ``rp_prq_*`` and drives ``rp_prs_*``; ``iqe_iotlb_inv``
drives ``iotlb_inv_*`` and takes ``iotlb_inv_ready`` and ``iotlb_inv_ack``;
``iqe_fault`` takes ``iotlb_flt_*``; ``iqe_lookup_port`` with the two caches
serves ``lk_*``; ``iqe_fetch`` owns the AR and R channels. Each unit registers
its inputs and outputs at the port itself.
