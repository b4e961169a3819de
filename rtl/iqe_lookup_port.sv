// West-edge lookup port shared by the context and PASID caches.
// An accepted request is held in the input registers, which both caches read on the next edge, and a fill stays
// there until the cache writes it three edges later. The port follows each lookup down the caches' pipeline and
// registers the answer of the cache that took it on the fourth edge after acceptance.
module iqe_lookup_port (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_early_n,

  // lookup port
  input  logic           lk_req_valid,
  output logic           lk_req_ready,
  input  logic           lk_req_fill,
  input  logic           lk_req_pasid_cache,
  input  logic [3:0]     lk_req_id,
  input  logic [15:0]    lk_req_sid,
  input  logic [19:0]    lk_req_pasid,
  input  logic [15:0]    lk_req_did,
  input  logic [7:0]     lk_req_epoch,
  input  logic [127:0]   lk_req_data,
  output logic           lk_rsp_valid,
  output logic [3:0]     lk_rsp_id,
  output logic           lk_rsp_hit,
  output logic [127:0]   lk_rsp_data,
  output logic [7:0]     lk_rsp_epoch,

  // request to the caches
  output logic           ctx_req_valid,
  output logic           pasid_req_valid,
  output logic           req_fill,
  output logic [15:0]    req_sid,
  output logic [19:0]    req_pasid,
  output logic [15:0]    req_did,
  output logic [7:0]     req_epoch,
  output logic [127:0]   req_data,

  // answers of the caches
  input  logic           ctx_rsp_hit,
  input  logic [127:0]   ctx_rsp_data,
  input  logic [7:0]     ctx_rsp_epoch,
  input  logic           pasid_rsp_hit,
  input  logic [127:0]   pasid_rsp_data,
  input  logic [7:0]     pasid_rsp_epoch,

  // walk state of the caches
  input  logic           ctx_walk_request,
  input  logic           ctx_walk_busy,
  input  logic           pasid_walk_request,
  input  logic           pasid_walk_busy
);

  logic           accept;
  logic           ready_next;
  logic           walk_pending;
  logic [1:0]     fill_hold;
  logic           request_select;
  logic [3:0]     request_id;
  logic [3:1]     lookup_valid;
  logic [3:1]     lookup_select;
  logic [3:1][3:0] lookup_id;

  assign accept = lk_req_valid && lk_req_ready;

  // ready
  // A fill keeps the port for the three cycles after it is accepted, until the cache has written it.
  assign walk_pending = ctx_walk_request || pasid_walk_request || ctx_walk_busy || pasid_walk_busy;
  assign ready_next = !(accept && lk_req_fill) && fill_hold == 2'd0 && !walk_pending;

  // Ready is cleared by the early reset, so it is already low at the edge at which the port
  // enters reset. It also waits for the port's own reset, because the caches ask for their
  // restart walk only once they are out of reset.
  always_ff @(posedge clk) begin
    if (!rst_early_n || !rst_n) begin
      lk_req_ready <= 1'b0;
    end else begin
      lk_req_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_hold <= '0;
    end else begin
      if (accept && lk_req_fill) begin
        fill_hold <= 2'd2;
      end else if (fill_hold != 2'd0) begin
        fill_hold <= fill_hold - 2'd1;
      end
    end
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_req_valid <= 1'b0;
      pasid_req_valid <= 1'b0;
      req_fill <= 1'b0;
      request_select <= 1'b0;
      request_id <= '0;
      req_sid <= '0;
      req_pasid <= '0;
      req_did <= '0;
      req_epoch <= '0;
      req_data <= '0;
    end else begin
      ctx_req_valid <= accept && !lk_req_pasid_cache;
      pasid_req_valid <= accept && lk_req_pasid_cache;
      if (accept) begin
        req_fill <= lk_req_fill;
        request_select <= lk_req_pasid_cache;
        request_id <= lk_req_id;
        req_sid <= lk_req_sid;
        req_pasid <= lk_req_pasid;
        req_did <= lk_req_did;
        req_epoch <= lk_req_epoch;
        req_data <= lk_req_data;
      end
    end
  end

  // lookups in the caches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_select <= '0;
      lookup_id <= '0;
    end else begin
      lookup_valid[1] <= (ctx_req_valid || pasid_req_valid) && !req_fill;
      lookup_valid[2] <= lookup_valid[1];
      lookup_valid[3] <= lookup_valid[2];
      if (ctx_req_valid || pasid_req_valid) begin
        lookup_select[1] <= request_select;
        lookup_id[1] <= request_id;
      end
      if (lookup_valid[1]) begin
        lookup_select[2] <= lookup_select[1];
        lookup_id[2] <= lookup_id[1];
      end
      if (lookup_valid[2]) begin
        lookup_select[3] <= lookup_select[2];
        lookup_id[3] <= lookup_id[2];
      end
    end
  end

  // response registers
  // A cache's answer data is 0 unless it holds the lookup that answers now, so the two are ORed with no select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_rsp_valid <= 1'b0;
      lk_rsp_id <= '0;
      lk_rsp_hit <= 1'b0;
      lk_rsp_data <= '0;
      lk_rsp_epoch <= '0;
    end else begin
      lk_rsp_valid <= lookup_valid[3];
      lk_rsp_hit <= lookup_valid[3] && (lookup_select[3] ? pasid_rsp_hit : ctx_rsp_hit);
      if (lookup_valid[3]) begin
        lk_rsp_id <= lookup_id[3];
        lk_rsp_data <= ctx_rsp_data | pasid_rsp_data;
        lk_rsp_epoch <= lookup_select[3] ? pasid_rsp_epoch : ctx_rsp_epoch;
      end
    end
  end

endmodule
