module pcu_config_cdc (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic [96:0] ring_config,
  output logic [96:0] pixel_config,
  input  logic [65:0] pixel_status,
  output logic [65:0] ring_status
);

  // both mailboxes use a four-phase handshake rather than a toggle, because a
  // toggle lets a one-sided reset leave the sender acting on a stale
  // acknowledge. The held words have no reset and load only while request
  // and acknowledge are both low, outside every receiver sampling window.

  // configuration, ring side
  logic config_request;
  logic config_acknowledge;
  logic config_acknowledge_ring;
  logic config_load;
  logic [96:0] config_held;

  pcu_sync2 u_sync_config_acknowledge (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_ring)
  );

  logic enable_low_seen;

  // the pixel side acts on a request within three clk_pix cycles, well before
  // the next clk_ring edge, so loading in ring reset needs no guard.
  assign config_load = ~config_request & ~config_acknowledge_ring;

  // a load happens once per round of about seven clk_ring cycles, so enable
  // (bit 0) can be cleared and set again between two loads. enable_low_seen
  // records a low enable until the next load, and that load sends enable low
  // for one round, so that every fall of enable reaches the pixel side. It
  // resets set, since enable resets low.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      config_request <= 1'b0;
      enable_low_seen <= 1'b1;
    end else begin
      config_request <= ~config_acknowledge_ring;
      if (config_load) begin
        enable_low_seen <= 1'b0;
      end else if (!ring_config[0]) begin
        enable_low_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (config_load) begin
      config_held <= {ring_config[96:1], ring_config[0] & ~enable_low_seen};
    end
  end

  // configuration, pixel side
  logic config_request_pixel;

  pcu_sync2 u_sync_config_request (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (config_request),
    .q     (config_request_pixel)
  );

  // reset image: offsets 0, thresholds 0x7ff, enable 0
  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      config_acknowledge <= 1'b0;
      pixel_config <= {52'd0, {4{11'h7ff}}, 1'b0};
    end else begin
      config_acknowledge <= config_request_pixel;
      if (config_request_pixel && !config_acknowledge) begin
        pixel_config <= config_held;
      end
    end
  end

  // status, pixel side
  logic [3:0] status_settle;
  logic status_ready;
  logic status_request;
  logic status_acknowledge;
  logic status_acknowledge_pixel;
  logic status_load;
  logic [65:0] status_held;

  pcu_sync2 u_sync_status_acknowledge (
    .clk   (clk_pix),
    .rst_n (rst_pix_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_pixel)
  );

  // a pixel reset can drop the request just after the ring side has sampled
  // it high, and the ring side then copies the held word up to two clk_ring
  // cycles later. Loads therefore wait 15 clk_pix cycles after the reset.
  assign status_ready = &status_settle;
  assign status_load = status_ready & ~status_request & ~status_acknowledge_pixel;

  always_ff @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      status_settle <= '0;
      status_request <= 1'b0;
    end else begin
      if (!status_ready) begin
        status_settle <= status_settle + 4'd1;
      end
      status_request <= status_ready & ~status_acknowledge_pixel;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (status_load) begin
      status_held <= pixel_status;
    end
  end

  // status, ring side
  logic status_request_ring;

  pcu_sync2 u_sync_status_request (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      status_acknowledge <= 1'b0;
      ring_status <= '0;
    end else begin
      status_acknowledge <= status_request_ring;
      if (status_request_ring && !status_acknowledge) begin
        ring_status <= status_held;
      end
    end
  end

endmodule
