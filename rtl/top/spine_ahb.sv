// AHB-Lite register slave in the fab domain: descriptor staging and push,
// push results, status and interrupt, tile status and the PLL settings.
// Accesses take no wait state, except a push while the descriptor crossing
// is closed after a fab or core reset, which waits until it opens. A push is
// checked in its data phase and answered OKAY or with the two-cycle ERROR.
module spine_ahb
  import spine_pkg::*;
(
  input  logic             clk_fab,
  input  logic             fab_rst_n,
  input  logic             scan_en,

  // AHB-Lite
  input  logic             ahb_hsel,
  input  logic             ahb_hwrite,
  input  logic             ahb_hready,
  input  logic [11:2]      ahb_haddr,
  input  logic             ahb_htrans_active,
  input  logic [31:0]      ahb_hwdata,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic             ahb_irq,

  // descriptor crossing
  input  logic             core_up,
  input  logic             link_up,
  input  logic             desc_ready,
  output logic             desc_push,
  output descriptor_t      desc_entry,

  // core domain counts and records, asynchronous
  input  logic [15:0][2:0] accepted_gray,
  input  logic [15:0][2:0] taken_gray,
  input  logic [7:0][7:0]  failed,
  input  logic [7:0]       release_error,
  input  logic [7:0][7:0]  full_gray,

  // TILE_STATUS clears towards the core domain
  output logic             clear_load,
  output logic [7:0][8:0]  clear_mask,
  input  logic             clear_busy,

  // PLL settings towards the reference domain, and lock from it
  input  logic             ref_up,
  input  logic             lock_q,
  output logic             pll_load,
  output logic [7:0]       pll_setting,
  input  logic             pll_busy
);

  // word addresses
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_SOURCE_LOW  = 10'h004;
  localparam logic [9:0] WORD_SOURCE_HIGH = 10'h005;
  localparam logic [9:0] WORD_SHAPE       = 10'h006;
  localparam logic [9:0] WORD_STRIDE      = 10'h007;
  localparam logic [9:0] WORD_DEST        = 10'h008;
  localparam logic [9:0] WORD_PUSH        = 10'h009;
  localparam logic [9:0] WORD_PUSH_STATUS = 10'h00A;
  localparam logic [9:0] WORD_STATUS      = 10'h00C;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h00D;
  localparam logic [6:0] WORD_TILE_STATUS = 7'h02;
  localparam logic [9:0] WORD_PLL_CTRL    = 10'h01C;
  localparam logic [9:0] WORD_PLL_STATUS  = 10'h01D;

  localparam logic [31:0] BLOCK_ID = 32'h54534D31;

  // push results
  localparam logic [1:0] RESULT_ACCEPTED   = 2'd0;
  localparam logic [1:0] RESULT_INVALID    = 2'd1;
  localparam logic [1:0] RESULT_QUEUE_FULL = 2'd2;
  localparam logic [1:0] RESULT_NOT_READY  = 2'd3;

  // address phase
  logic       data_phase;
  logic       data_write;
  logic [9:0] data_word;
  logic       register_write;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= '0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans_active;
      data_write <= ahb_hwrite;
      data_word <= ahb_haddr[11:2];
    end
  end

  assign register_write = data_phase && data_write;

  // staging registers
  logic [31:0] source_low;
  logic [15:0] source_high;
  logic [6:0]  row_length;
  logic [6:0]  row_count;
  logic [23:0] stride;
  logic [2:0]  buffer;
  logic [5:0]  offset;
  logic [2:0]  sem_index;
  logic        post;
  logic        multicast;
  logic [2:0]  tile;

  logic source_low_clk;
  logic source_high_clk;
  logic shape_clk;
  logic stride_clk;
  logic dest_clk;

  clock_gate u_source_low_gate (
    .clk         (clk_fab),
    .enable      (!fab_rst_n || register_write && data_word == WORD_SOURCE_LOW),
    .test_enable (scan_en),
    .gated_clk   (source_low_clk)
  );

  clock_gate u_source_high_gate (
    .clk         (clk_fab),
    .enable      (!fab_rst_n || register_write && data_word == WORD_SOURCE_HIGH),
    .test_enable (scan_en),
    .gated_clk   (source_high_clk)
  );

  clock_gate u_shape_gate (
    .clk         (clk_fab),
    .enable      (!fab_rst_n || register_write && data_word == WORD_SHAPE),
    .test_enable (scan_en),
    .gated_clk   (shape_clk)
  );

  clock_gate u_stride_gate (
    .clk         (clk_fab),
    .enable      (!fab_rst_n || register_write && data_word == WORD_STRIDE),
    .test_enable (scan_en),
    .gated_clk   (stride_clk)
  );

  clock_gate u_dest_gate (
    .clk         (clk_fab),
    .enable      (!fab_rst_n || register_write && data_word == WORD_DEST),
    .test_enable (scan_en),
    .gated_clk   (dest_clk)
  );

  always_ff @(posedge source_low_clk) begin
    if (!fab_rst_n) begin
      source_low <= '0;
    end else begin
      source_low <= ahb_hwdata;
    end
  end

  always_ff @(posedge source_high_clk) begin
    if (!fab_rst_n) begin
      source_high <= '0;
    end else begin
      source_high <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge shape_clk) begin
    if (!fab_rst_n) begin
      row_length <= '0;
      row_count <= '0;
    end else begin
      row_length <= ahb_hwdata[6:0];
      row_count <= ahb_hwdata[22:16];
    end
  end

  always_ff @(posedge stride_clk) begin
    if (!fab_rst_n) begin
      stride <= '0;
    end else begin
      stride <= ahb_hwdata[23:0];
    end
  end

  always_ff @(posedge dest_clk) begin
    if (!fab_rst_n) begin
      buffer <= '0;
      offset <= '0;
      sem_index <= '0;
      post <= 1'b0;
      multicast <= 1'b0;
      tile <= '0;
    end else begin
      buffer <= ahb_hwdata[2:0];
      offset <= ahb_hwdata[13:8];
      sem_index <= ahb_hwdata[18:16];
      post <= ahb_hwdata[20];
      multicast <= ahb_hwdata[24];
      tile <= ahb_hwdata[30:28];
    end
  end

  // staged descriptor and its checks
  logic [13:0] staged_blocks;
  logic        staged_invalid;

  assign desc_entry = '{
    source:     {source_high, source_low[31:6]},
    row_length: row_length,
    row_count:  row_count,
    stride:     stride,
    buffer:     buffer,
    offset:     offset,
    semaphore:  sem_index,
    post:       post,
    multicast:  multicast,
    tile:       tile
  };

  assign staged_blocks = 14'(row_length) * 14'(row_count);
  assign staged_invalid = source_low[5:0] != 6'd0 || row_length == 7'd0 || row_count == 7'd0
                          || 15'(offset) + 15'(staged_blocks) > 15'd64;

  // reservations
  logic             target_full;
  logic [15:0][2:0] accepted_sync;
  logic [15:0][2:0] taken_sync;
  logic [15:0][2:0] in_use;

  bit_sync #(.WIDTH(48)) u_accepted_sync (
    .clk      (clk_fab),
    .async_in (accepted_gray),
    .sync_out (accepted_sync)
  );

  bit_sync #(.WIDTH(48)) u_taken_sync (
    .clk      (clk_fab),
    .async_in (taken_gray),
    .sync_out (taken_sync)
  );

  spine_reservation u_reservation (
    .clk_fab          (clk_fab),
    .link_up          (link_up),
    .accepted_gray    (accepted_sync),
    .taken_gray       (taken_sync),
    .reserve          (desc_push),
    .target_multicast (multicast),
    .target_tile      (tile),
    .target_full      (target_full),
    .in_use           (in_use)
  );

  // push decision, in the order the results are checked
  logic       error_tail;
  logic       push_phase;
  logic       push_wait;
  logic       push_error;
  logic       push_done;
  logic [1:0] push_outcome;

  assign push_phase = register_write && data_word == WORD_PUSH && !error_tail;

  always_comb begin
    push_wait = 1'b0;
    push_error = 1'b0;
    push_outcome = RESULT_ACCEPTED;
    if (staged_invalid) begin
      push_error = 1'b1;
      push_outcome = RESULT_INVALID;
    end else if (!core_up) begin
      push_error = 1'b1;
      push_outcome = RESULT_NOT_READY;
    end else if (!link_up || !desc_ready) begin
      push_wait = 1'b1;
    end else if (target_full) begin
      push_error = 1'b1;
      push_outcome = RESULT_QUEUE_FULL;
    end
  end

  assign push_done = push_phase && !push_wait;
  assign desc_push = push_done && !push_error;

  assign ahb_hreadyout = !(push_phase && (push_wait || push_error));
  assign ahb_hresp = error_tail || push_phase && push_error;

  logic [1:0] push_result;
  logic [7:0] push_count;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      error_tail <= 1'b0;
      push_result <= RESULT_ACCEPTED;
      push_count <= '0;
    end else begin
      error_tail <= push_phase && push_error;
      if (push_done) begin
        push_result <= push_outcome;
      end
      if (desc_push) begin
        push_count <= push_count + 8'd1;
      end
    end
  end

  // tile records and counts from the core domain
  logic [7:0][7:0] failed_sync;
  logic [7:0]      release_sync;
  logic [7:0][7:0] full_sync;
  logic [7:0][7:0] full_previous;
  logic [7:0][7:0] full_count;
  logic            lock_sync;

  bit_sync #(.WIDTH(64)) u_failed_sync (
    .clk      (clk_fab),
    .async_in (failed),
    .sync_out (failed_sync)
  );

  bit_sync #(.WIDTH(8)) u_release_sync (
    .clk      (clk_fab),
    .async_in (release_error),
    .sync_out (release_sync)
  );

  bit_sync #(.WIDTH(64)) u_full_sync (
    .clk      (clk_fab),
    .async_in (full_gray),
    .sync_out (full_sync)
  );

  bit_sync u_lock_sync (
    .clk      (clk_fab),
    .async_in (lock_q),
    .sync_out (lock_sync)
  );

  always_ff @(posedge clk_fab) begin
    full_previous <= full_sync;
  end

  // The core domain's records and counts mean nothing while it is in reset,
  // when its clock may not have run since power-up, so the fields built from
  // them read zero until the crossing is open.
  logic [7:0][7:0]  failed_view;
  logic [7:0]       release_view;
  logic [15:0][2:0] level_view;

  assign failed_view = link_up ? failed_sync : '0;
  assign release_view = link_up ? release_sync : '0;
  assign level_view = link_up ? in_use : '0;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 8; i++) begin
        full_count[t][i] = link_up && ^(full_sync[t] >> i);
      end
    end
  end

  // status and interrupt
  logic       status_invalid;
  logic       status_refused;
  logic       status_full;
  logic [4:0] irq_enable;
  logic       full_event;
  logic       status_write;
  logic [8:0] status_view;
  logic [8:0] enable_view;

  // A core reset clears the FULL counts, which is no event: changes are
  // only counted while the crossing is open.
  assign full_event = link_up && full_sync != full_previous;
  assign status_write = register_write && data_word == WORD_STATUS;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      status_invalid <= 1'b0;
      status_refused <= 1'b0;
      status_full <= 1'b0;
      irq_enable <= '0;
      ahb_irq <= 1'b0;
    end else begin
      if (push_done && push_outcome == RESULT_INVALID) begin
        status_invalid <= 1'b1;
      end else if (status_write && ahb_hwdata[0]) begin
        status_invalid <= 1'b0;
      end
      if (push_done && push_outcome[1]) begin
        status_refused <= 1'b1;
      end else if (status_write && ahb_hwdata[1]) begin
        status_refused <= 1'b0;
      end
      if (full_event) begin
        status_full <= 1'b1;
      end else if (status_write && ahb_hwdata[8]) begin
        status_full <= 1'b0;
      end
      if (register_write && data_word == WORD_IRQ_ENABLE) begin
        irq_enable <= {ahb_hwdata[8], ahb_hwdata[3:0]};
      end
      ahb_irq <= |(status_view & enable_view);
    end
  end

  assign status_view = {status_full, 4'b0, |release_view, |failed_view, status_refused, status_invalid};
  assign enable_view = {irq_enable[4], 4'b0, irq_enable[3:0]};

  // TILE_STATUS clears, one mask of failed and release error bits per tile,
  // gathered while an earlier clear is still crossing
  logic [7:0][8:0] clear_pending;
  logic            clear_launch;
  logic            tile_status_write;

  assign clear_launch = clear_load && !clear_busy;
  assign tile_status_write = register_write && data_word[9:3] == WORD_TILE_STATUS;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      clear_pending <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        clear_pending[t] <= (clear_launch ? 9'd0 : clear_pending[t])
                            | (tile_status_write && data_word[2:0] == 3'(t) ? ahb_hwdata[8:0] : 9'd0);
      end
    end
  end

  assign clear_load = |clear_pending;
  assign clear_mask = clear_pending;

  // PLL_CTRL. The settings are sent again after every fab or reference reset
  // so that the reference copy always matches this register.
  logic       pll_enable_bit;
  logic [6:0] pll_divider;
  logic       pll_dirty;

  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n || !ref_up) begin
      pll_enable_bit <= 1'b1;
      pll_divider <= 7'd11;
      pll_dirty <= 1'b1;
    end else if (register_write && data_word == WORD_PLL_CTRL) begin
      pll_enable_bit <= ahb_hwdata[0];
      pll_divider <= ahb_hwdata[14:8];
      pll_dirty <= 1'b1;
    end else if (!pll_busy) begin
      pll_dirty <= 1'b0;
    end
  end

  assign pll_load = pll_dirty;
  assign pll_setting = {pll_divider, pll_enable_bit};

  // read data
  logic [31:0] read_data;
  logic [2:0]  read_tile;

  assign read_tile = data_word[2:0];

  always_comb begin
    read_data = '0;
    if (data_phase && !data_write) begin
      case (data_word)
        WORD_ID:          read_data = BLOCK_ID;
        WORD_SOURCE_LOW:  read_data = source_low;
        WORD_SOURCE_HIGH: read_data = {16'b0, source_high};
        WORD_SHAPE:       read_data = {9'b0, row_count, 9'b0, row_length};
        WORD_STRIDE:      read_data = {8'b0, stride};
        WORD_DEST:        read_data = {1'b0, tile, 3'b0, multicast, 3'b0, post, 1'b0, sem_index,
                                       2'b0, offset, 5'b0, buffer};
        WORD_PUSH_STATUS: read_data = {16'b0, push_count, 6'b0, push_result};
        WORD_STATUS:      read_data = {23'b0, status_view};
        WORD_IRQ_ENABLE:  read_data = {23'b0, enable_view};
        WORD_PLL_CTRL:    read_data = {17'b0, pll_divider, 7'b0, pll_enable_bit};
        WORD_PLL_STATUS:  read_data = {31'b0, lock_sync};
        default: begin
          if (data_word[9:3] == WORD_TILE_STATUS) begin
            read_data = {full_count[read_tile], 1'b0, level_view[{1'b1, read_tile}], 1'b0, level_view[{1'b0, read_tile}],
                         7'b0, release_view[read_tile], failed_view[read_tile]};
          end
        end
      endcase
    end
  end

  assign ahb_hrdata = read_data;

endmodule
