module pcc_axi_slave (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       s_axi_awid,
  input  logic [19:0]      s_axi_awaddr,
  input  logic [7:0]       s_axi_awlen,
  input  logic [2:0]       s_axi_awsize,
  input  logic [1:0]       s_axi_awburst,
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [127:0]     s_axi_wdata,
  input  logic [15:0]      s_axi_wstrb,
  input  logic             s_axi_wlast,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  output logic [3:0]       s_axi_bid,
  output logic [1:0]       s_axi_bresp,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  input  logic [3:0]       s_axi_arid,
  input  logic [19:0]      s_axi_araddr,
  input  logic [7:0]       s_axi_arlen,
  input  logic [2:0]       s_axi_arsize,
  input  logic [1:0]       s_axi_arburst,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  output logic [3:0]       s_axi_rid,
  output logic [127:0]     s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             s_axi_rlast,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,

  output logic [3:0]       host_req,
  output logic [3:0]       host_owned,
  input  logic [3:0]       host_ready,
  output logic             host_we,
  output logic [12:0]      host_addr,
  output logic [63:0]      host_wdata,
  output logic [7:0]       host_wstrb,
  output logic             host_last,
  input  logic [3:0]       host_rvalid,
  input  logic [3:0]       host_err,
  input  logic [3:0][63:0] host_rdata,

  output logic             store_req,
  input  logic             store_ready,
  output logic             store_we,
  output logic [10:0]      store_row,
  output logic [1:0]       store_word_en,
  output logic [63:0]      store_wdata,
  output logic [7:0]       store_wstrb,
  input  logic             store_rvalid,
  input  logic             store_err,
  input  logic [63:0]      store_rdata
);

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // a read half holds its place from its acceptance until it is loaded into
  // the R register, six cycles into a cluster, so seven places keep one access
  // a cycle going. A stalled rready stops the sending once all are taken.
  localparam int READ_PLACES = 7;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    WRITE,
    WRITE_RESPONSE,
    READ
  } state_t;

  // region code {mapped, store, cluster, page}, equal and mapped for two addresses in one region
  function automatic logic [7:0] region_of(input logic [20:11] address);
    logic [3:0] page;
    page = address[15:12];
    if (address[20:14] == 7'b0010000) begin
      return 8'b1100_0000;
    end else if ((address[20:18] == 3'b000) && (page <= pcc_pkg::PAGE_UCODE) &&
                 ((page == pcc_pkg::PAGE_PAR) || (page == pcc_pkg::PAGE_UCODE) || !address[11])) begin
      return {2'b10, address[17:16], page};
    end else begin
      return 8'd0;
    end
  endfunction

  // byte lanes of one transfer on the 128-bit bus
  function automatic logic [15:0] lane_mask(input logic [3:0] address, input logic [3:0] below);
    logic [15:0] mask;
    for (int k = 0; k < 16; k++) begin
      mask[k] = (4'(k) >= address) && ((4'(k) & ~below) == (address & ~below));
    end
    return mask;
  endfunction

  state_t       state;
  logic         prefer_read;

  logic         aw_full;
  logic [3:0]   aw_id;
  logic [19:0]  aw_addr;
  logic [7:0]   aw_len;
  logic [2:0]   aw_size;
  logic [1:0]   aw_burst;
  logic         ar_full;
  logic [3:0]   ar_id;
  logic [19:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [2:0]   ar_size;
  logic [1:0]   ar_burst;
  logic         aw_accept;
  logic         ar_accept;

  logic         w_open;
  logic         w_full;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         w_accept;
  logic         w_free;
  logic         next_full;
  logic [127:0] next_data;
  logic [15:0]  next_strb;
  logic         next_last;

  logic         take_write;
  logic         take_read;
  logic         burst_write;
  logic [3:0]   burst_id;
  logic [7:0]   burst_len;
  logic [2:0]   burst_size;
  logic [1:0]   burst_type;
  logic [19:0]  beat_addr;

  logic [19:0]  aligned_start;
  logic [12:0]  burst_bytes;
  logic [20:11] last_block;
  logic [7:0]   start_region;
  logic         wrap_length_ok;
  logic         range_ok;
  logic         refused_next;

  logic         refused;
  logic [1:0]   refuse_resp;
  logic         to_store;
  logic [1:0]   cluster;
  logic [3:0]   page;
  logic [7:0]   wrap_mask;

  logic [3:0]   step_mask;
  logic [3:0]   take_step_mask;
  logic [15:0]  lanes;
  logic [15:0]  byte_select;
  logic         low_sent;
  logic         need_low;
  logic         need_high;
  logic         beat_clear;
  logic         last_access;
  logic         ucode_write;
  logic         half;
  logic [7:0]   half_bytes;
  logic         access_valid;
  logic         target_ready;
  logic         accepted;
  logic         beat_accesses_done;
  logic [13:0]  incremented;
  logic [19:0]  next_addr;

  logic         write_beat_done;
  logic         write_drained;
  logic [3:0]   outstanding;
  logic         response;
  logic         response_err;
  logic [63:0]  response_data;
  logic         error_seen;

  logic         issue_active;
  logic [7:0]   issue_left;
  logic         read_accepted;
  logic         read_response;
  logic [63:0]  read_data [READ_PLACES];
  logic [READ_PLACES-1:0] read_upper;
  logic [READ_PLACES-1:0] read_ends;
  logic [READ_PLACES-1:0] read_error;
  logic [READ_PLACES-1:0] issue_place;
  logic [READ_PLACES-1:0] arrive_place;
  logic [READ_PLACES-1:0] head_place;
  logic [2:0]   reserved;
  logic [2:0]   arrived;
  logic         read_room;
  logic         head_upper;
  logic         head_ends;
  logic         head_error;
  logic [63:0]  head_data;
  logic         low_held;
  logic         low_error;
  logic         r_free;
  logic         read_load;
  logic         read_ready;
  logic         low_take;
  logic         high_take;
  logic         low_load;
  logic         high_load;
  logic         read_move;
  logic [7:0]   move_left;
  logic         refused_move;
  logic         r_handshake;
  logic         b_valid;
  logic         r_valid;

  // address channels, one holding register each
  assign aw_accept = s_axi_awvalid && !aw_full;
  assign ar_accept = s_axi_arvalid && !ar_full;
  assign s_axi_awready = !aw_full && rst_n;
  assign s_axi_arready = !ar_full && rst_n;

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      aw_id <= s_axi_awid;
      aw_addr <= s_axi_awaddr;
      aw_len <= s_axi_awlen;
      aw_size <= s_axi_awsize;
      aw_burst <= s_axi_awburst;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept) begin
      ar_id <= s_axi_arid;
      ar_addr <= s_axi_araddr;
      ar_len <= s_axi_arlen;
      ar_size <= s_axi_arsize;
      ar_burst <= s_axi_arburst;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (aw_accept) begin
        aw_full <= 1'b1;
      end else if (take_write) begin
        aw_full <= 1'b0;
      end
      if (ar_accept) begin
        ar_full <= 1'b1;
      end else if (take_read) begin
        ar_full <= 1'b0;
      end
    end
  end

  // one burst at a time, write first after reset, then alternating
  assign take_write = (state == IDLE) && aw_full && (!ar_full || !prefer_read);
  assign take_read = (state == IDLE) && ar_full && !take_write;

  always_ff @(posedge clk) begin
    if (take_write || take_read) begin
      burst_write <= take_write;
      burst_id <= take_write ? aw_id : ar_id;
      burst_len <= take_write ? aw_len : ar_len;
      burst_size <= take_write ? aw_size : ar_size;
      burst_type <= take_write ? aw_burst : ar_burst;
      step_mask <= take_step_mask;
    end
  end

  assign take_step_mask = 4'((5'd1 << (take_write ? aw_size : ar_size)) - 5'd1);

  // burst checks
  assign aligned_start = beat_addr & ~{16'd0, step_mask};
  assign burst_bytes = 13'({5'd0, burst_len} + 13'd1) << burst_size;
  assign last_block = 10'(({1'b0, aligned_start} + {8'd0, burst_bytes} - 21'd1) >> 11);
  assign start_region = region_of({1'b0, aligned_start[19:11]});
  assign wrap_length_ok = (burst_len == 8'd1) || (burst_len == 8'd3) || (burst_len == 8'd7) || (burst_len == 8'd15);
  assign range_ok = (burst_type != BURST_INCR) || (region_of(last_block) == start_region);
  assign refused_next = !start_region[7] || (burst_size > 3'd4) || (burst_type == 2'd3) ||
                        ((burst_type == BURST_WRAP) && !wrap_length_ok) || !range_ok;

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      refused <= refused_next;
      refuse_resp <= start_region[7] ? RESP_SLVERR : RESP_DECERR;
      to_store <= start_region[6];
      cluster <= start_region[5:4];
      page <= start_region[3:0];
      wrap_mask <= burst_bytes[7:0] - 8'd1;
    end
  end

  // accesses of the current beat, low half first
  assign byte_select = burst_write ? (w_strb & lanes) : lanes;

  // a microcode beat always sends both halves, so that the cluster refuses a
  // partial one and never completes a word from two different beats
  assign ucode_write = burst_write && !to_store && (page == pcc_pkg::PAGE_UCODE);
  assign need_low = ((byte_select[7:0] != 8'h00) || ucode_write) && !low_sent;
  assign need_high = (byte_select[15:8] != 8'h00) || ucode_write;
  assign half = !need_low;
  assign half_bytes = half ? byte_select[15:8] : byte_select[7:0];

  assign access_valid = !refused && (need_low || need_high) &&
                        (((state == WRITE) && w_full) || ((state == READ) && issue_active && read_room));
  assign target_ready = to_store ? store_ready : host_ready[cluster];
  assign accepted = access_valid && target_ready;
  assign beat_accesses_done = accepted && (half || !need_high);

  assign host_req = {4{access_valid && !to_store}} & (4'b0001 << cluster);
  assign host_we = burst_write;
  assign host_addr = {page, beat_addr[11:4], half};
  assign host_wdata = half ? w_data[127:64] : w_data[63:0];
  assign host_wstrb = half_bytes;
  assign host_last = (page == pcc_pkg::PAGE_UCODE) && half;

  assign store_req = access_valid && to_store;
  assign store_we = burst_write;
  assign store_row = {beat_addr[13:4], half};
  assign store_word_en = {half_bytes[7:4] != 4'h0, half_bytes[3:0] != 4'h0};
  assign store_wdata = host_wdata;
  assign store_wstrb = half_bytes;

  // next beat address, inside one region of at most 16 KB
  assign incremented = (beat_addr[13:0] | {10'd0, step_mask}) + 14'd1;

  always_comb begin
    case (burst_type)
      BURST_FIXED: next_addr = beat_addr;
      BURST_WRAP: next_addr = {beat_addr[19:8], (beat_addr[7:0] & ~wrap_mask) | (incremented[7:0] & wrap_mask)};
      default: next_addr = {beat_addr[19:14], incremented};
    endcase
  end

  // the same as refused, nothing left or the last access accepted, written
  // so that the target's ready is the only late input of the beat's end
  assign beat_clear = refused || !(need_low || need_high);
  assign last_access = !need_low || !need_high;
  assign write_beat_done = (state == WRITE) && w_full && (beat_clear || (last_access && target_ready));

  // byte lanes of the beat are registered with its address
  always_ff @(posedge clk) begin
    if (take_write || take_read || write_beat_done || (beat_accesses_done && (state == READ))) begin
      if (take_write || take_read) begin
        beat_addr <= take_write ? aw_addr : ar_addr;
        lanes <= lane_mask(take_write ? aw_addr[3:0] : ar_addr[3:0], take_step_mask);
      end else begin
        beat_addr <= next_addr;
        lanes <= lane_mask(next_addr[3:0], step_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_sent <= 1'b0;
    end else if (write_beat_done || beat_accesses_done) begin
      low_sent <= 1'b0;
    end else if (accepted) begin
      low_sent <= 1'b1;
    end
  end

  // write data: the beat being sent and one more behind it, so that a burst
  // into an idle cluster moves one host access a cycle while s_axi_wready
  // stays a register output
  assign s_axi_wready = w_open && !next_full && rst_n;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign w_free = !w_full || write_beat_done;

  always_ff @(posedge clk) begin
    if (w_free && next_full) begin
      w_data <= next_data;
      w_strb <= next_strb;
      w_last <= next_last;
    end else if (w_free && w_accept) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
      w_last <= s_axi_wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!w_free && w_accept) begin
      next_data <= s_axi_wdata;
      next_strb <= s_axi_wstrb;
      next_last <= s_axi_wlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_open <= 1'b0;
      w_full <= 1'b0;
      next_full <= 1'b0;
      write_drained <= 1'b0;
    end else begin
      if ((state == SETUP) && burst_write) begin
        w_open <= 1'b1;
      end else if (w_accept && s_axi_wlast) begin
        w_open <= 1'b0;
      end
      if (w_free) begin
        w_full <= next_full || w_accept;
      end
      if (w_free) begin
        next_full <= 1'b0;
      end else if (w_accept) begin
        next_full <= 1'b1;
      end
      if (state == SETUP) begin
        write_drained <= 1'b0;
      end else if (write_beat_done && w_last) begin
        write_drained <= 1'b1;
      end
    end
  end

  // responses of the target, in order
  assign response = to_store ? store_rvalid : host_rvalid[cluster];
  assign response_err = to_store ? store_err : host_err[cluster];
  assign response_data = to_store ? store_rdata : host_rdata[cluster];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 4'd0;
      error_seen <= 1'b0;
    end else begin
      outstanding <= outstanding + {3'd0, accepted} - {3'd0, response};
      if (state == SETUP) begin
        error_seen <= 1'b0;
      end else if (response && response_err) begin
        error_seen <= 1'b1;
      end
    end
  end

  // read issue
  assign read_accepted = accepted && (state == READ);
  assign read_response = response && (state == READ);
  assign refused_move = (state == READ) && refused && issue_active && !r_valid;
  assign r_handshake = r_valid && s_axi_rready;

  always_ff @(posedge clk) begin
    if ((state == SETUP) || (beat_accesses_done && (state == READ)) || refused_move) begin
      issue_left <= (state == SETUP) ? burst_len : issue_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if ((state == SETUP) && !burst_write) begin
      issue_active <= 1'b1;
    end else if (((beat_accesses_done && (state == READ)) || refused_move) && (issue_left == 8'd0)) begin
      issue_active <= 1'b0;
    end
  end

  // read places, tagged at issue and filled by the responses in order
  for (genvar p = 0; p < READ_PLACES; p++) begin : g_place
    always_ff @(posedge clk) begin
      if (read_accepted && issue_place[p]) begin
        read_upper[p] <= half;
        read_ends[p] <= half || !need_high;
      end
    end

    always_ff @(posedge clk) begin
      if (read_response && arrive_place[p]) begin
        read_data[p] <= response_data;
        read_error[p] <= response_err;
      end
    end
  end

  // one-hot head select
  always_comb begin
    head_upper = 1'b0;
    head_ends = 1'b0;
    head_error = 1'b0;
    head_data = 64'd0;
    for (int p = 0; p < READ_PLACES; p++) begin
      head_upper |= head_place[p] & read_upper[p];
      head_ends |= head_place[p] & read_ends[p];
      head_error |= head_place[p] & read_error[p];
      head_data |= {64{head_place[p]}} & read_data[p];
    end
  end

  // one half a cycle into the R register, low half first, and the beat is
  // valid once its last half is loaded
  assign r_free = !r_valid || s_axi_rready;
  assign read_ready = (state == READ) && !refused && (arrived != 3'd0);
  assign read_load = read_ready && r_free;
  assign read_move = read_load && head_ends;
  assign read_room = reserved != 3'(READ_PLACES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_place <= READ_PLACES'(1);
      arrive_place <= READ_PLACES'(1);
      head_place <= READ_PLACES'(1);
      reserved <= 3'd0;
      arrived <= 3'd0;
      low_held <= 1'b0;
    end else begin
      if (read_accepted) begin
        issue_place <= {issue_place[READ_PLACES-2:0], issue_place[READ_PLACES-1]};
      end
      if (read_response) begin
        arrive_place <= {arrive_place[READ_PLACES-2:0], arrive_place[READ_PLACES-1]};
      end
      if (read_load) begin
        head_place <= {head_place[READ_PLACES-2:0], head_place[READ_PLACES-1]};
        low_held <= !head_ends;
      end
      reserved <= reserved + {2'd0, read_accepted} - {2'd0, read_load};
      arrived <= arrived + {2'd0, read_response} - {2'd0, read_load};
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      low_error <= head_error;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == SETUP) || read_move || refused_move) begin
      move_left <= (state == SETUP) ? burst_len : move_left - 8'd1;
    end
  end

  // R channel register. s_axi_rready comes late from the fabric, so it
  // meets each half's load enable in the last gate and never reaches the
  // data: a load (read_ready) and a refused beat (refused_move) exclude each
  // other, so the data can be chosen by refused and head_upper alone.
  assign low_take = read_ready && (!head_upper || !low_held);
  assign high_take = read_ready && (head_upper || head_ends);
  assign low_load = (low_take && !r_valid) || refused_move || (low_take && s_axi_rready);
  assign high_load = (high_take && !r_valid) || refused_move || (high_take && s_axi_rready);

  always_ff @(posedge clk) begin
    if (low_load) begin
      s_axi_rdata[63:0] <= (refused || head_upper) ? 64'd0 : head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (high_load) begin
      s_axi_rdata[127:64] <= (refused || !head_upper) ? 64'd0 : head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || read_move || refused_move) begin
      if (!rst_n) begin
        s_axi_rid <= 4'd0;
        s_axi_rresp <= RESP_OKAY;
        s_axi_rlast <= 1'b0;
      end else begin
        s_axi_rid <= burst_id;
        if (refused) begin
          s_axi_rresp <= refuse_resp;
        end else if (head_error || (low_held && low_error)) begin
          s_axi_rresp <= RESP_SLVERR;
        end else begin
          s_axi_rresp <= RESP_OKAY;
        end
        s_axi_rlast <= move_left == 8'd0;
      end
    end
  end

  // valid outputs fall with the core reset itself
  assign s_axi_bvalid = b_valid && rst_n;
  assign s_axi_rvalid = r_valid && rst_n;

  // B channel register
  always_ff @(posedge clk) begin
    if (!rst_n || (state == WRITE && write_drained && (outstanding == 4'd0))) begin
      if (!rst_n) begin
        s_axi_bid <= 4'd0;
        s_axi_bresp <= RESP_OKAY;
      end else begin
        s_axi_bid <= burst_id;
        s_axi_bresp <= refused ? refuse_resp : (error_seen ? RESP_SLVERR : RESP_OKAY);
      end
    end
  end

  // the fan-out keeps off a cluster for the whole of an axi burst to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_owned <= 4'h0;
    end else if (state == SETUP) begin
      host_owned <= (refused_next || start_region[6]) ? 4'h0 : (4'b0001 << start_region[5:4]);
    end else if (state == IDLE) begin
      host_owned <= 4'h0;
    end
  end

  // burst state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      prefer_read <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (take_write) begin
        prefer_read <= 1'b1;
      end else if (take_read) begin
        prefer_read <= 1'b0;
      end
      if (read_move || refused_move) begin
        r_valid <= 1'b1;
      end else if (r_handshake) begin
        r_valid <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (take_write || take_read) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (burst_write) begin
            state <= WRITE;
          end else begin
            state <= READ;
          end
        end
        WRITE: begin
          if (write_drained && (outstanding == 4'd0)) begin
            state <= WRITE_RESPONSE;
            b_valid <= 1'b1;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
            b_valid <= 1'b0;
          end
        end
        READ: begin
          if (r_handshake && s_axi_rlast) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
