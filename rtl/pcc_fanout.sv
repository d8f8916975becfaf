module pcc_fanout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic        go,
  input  logic [3:0]  load_targets,
  input  logic [10:0] source_row,
  input  logic [8:0]  destination_word,
  input  logic [9:0]  length,
  output logic        busy,
  output logic        finished_ok,
  output logic        stopped_double,
  output logic        stopped_refused,
  output logic [3:0]  targets,
  output logic [11:0] error_addr,
  output logic        ended,

  output logic        store_req,
  input  logic        store_ready,
  output logic [10:0] store_row,
  output logic        store_start,
  input  logic        store_rvalid,
  input  logic [63:0] store_rdata,
  input  logic [1:0]  store_double,

  output logic [3:0]  host_req,
  input  logic [3:0]  host_ready,
  output logic [8:0]  host_word,
  output logic [63:0] host_wdata,
  input  logic [3:0]  host_rvalid,
  input  logic [3:0]  host_err
);

  // holds every word in flight from the store, so the store never waits
  localparam int DEPTH = 6;

  logic [9:0]  reads_left;
  logic [10:0] response_row;
  logic [2:0]  in_flight;
  logic [63:0] buffer [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic [3:0]  outstanding [4];

  logic        count_load;
  logic        response_load;
  logic        stopped;
  logic        store_issue;
  logic        push;
  logic        all_ready;
  logic        send;
  logic        refusal;
  logic        response_double;
  logic        responses_done;
  logic        done;

  assign stopped = stopped_double || stopped_refused;

  // store reads
  assign store_req = busy && !stopped && (reads_left != 10'd0) && ({1'b0, in_flight} + {1'b0, count} < 4'(DEPTH));
  assign store_issue = store_req && store_ready;
  assign store_start = go;

  always_ff @(posedge clk) begin
    if (go || store_issue) begin
      store_row <= go ? source_row : store_row + 11'd1;
      reads_left <= go ? length : reads_left - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (go || store_rvalid) begin
      response_row <= go ? source_row : response_row + 11'd1;
    end
  end

  // store responses into the buffer until the first double error
  assign response_double = store_double != 2'b00;
  assign push = store_rvalid && busy && !stopped && !response_double;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= store_rdata;
    end
  end

  // host writes, one word to every target at once
  assign all_ready = (host_ready | ~targets) == 4'hf;
  assign send = busy && !stopped_refused && (count != 3'd0) && all_ready;
  assign host_req = {4{send}} & targets;
  assign host_wdata = buffer[read_pointer];

  // counters load only when they change, and the reset opens their clock gate
  assign count_load = !rst_n || go || store_issue || store_rvalid || push || send;

  always_ff @(posedge clk) begin
    if (count_load) begin
      if (!rst_n) begin
        in_flight <= 3'd0;
      end else begin
        in_flight <= in_flight + {2'd0, store_issue} - {2'd0, store_rvalid};
      end
      if (!rst_n || go) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 3'd0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        if (send) begin
          read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
        end
        count <= count + {2'd0, push} - {2'd0, send};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go || send) begin
      host_word <= go ? destination_word : host_word + 9'd1;
    end
  end

  // responses from the clusters
  assign response_load = !rst_n || (host_req != 4'h0) || (host_rvalid != 4'h0);

  for (genvar c = 0; c < 4; c++) begin : g_outstanding
    always_ff @(posedge clk) begin
      if (response_load) begin
        if (!rst_n) begin
          outstanding[c] <= 4'd0;
        end else begin
          outstanding[c] <= outstanding[c] + {3'd0, host_req[c]} - {3'd0, host_rvalid[c]};
        end
      end
    end
  end

  assign refusal = (host_rvalid & host_err) != 4'h0;
  assign responses_done = (outstanding[0] == 4'd0) && (outstanding[1] == 4'd0) &&
                          (outstanding[2] == 4'd0) && (outstanding[3] == 4'd0);

  // the copy ends once every read and every write has been answered
  assign done = busy && (in_flight == 3'd0) && (stopped || (reads_left == 10'd0)) &&
                (stopped_refused || (count == 3'd0)) && responses_done;
  assign ended = done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finished_ok <= 1'b0;
      stopped_double <= 1'b0;
      stopped_refused <= 1'b0;
    end else if (go) begin
      busy <= 1'b1;
      finished_ok <= 1'b0;
      stopped_double <= 1'b0;
      stopped_refused <= 1'b0;
    end else begin
      if (done) begin
        busy <= 1'b0;
        finished_ok <= !stopped;
      end
      if (store_rvalid && busy && !stopped && response_double) begin
        stopped_double <= 1'b1;
      end
      if (busy && refusal) begin
        stopped_refused <= 1'b1;
      end
    end
  end

  // address of the first double error, low word first
  always_ff @(posedge clk) begin
    if (!rst_n || (store_rvalid && busy && !stopped && response_double)) begin
      error_addr <= !rst_n ? 12'd0 : {response_row, !store_double[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      targets <= !rst_n ? 4'd0 : load_targets;
    end
  end

endmodule
