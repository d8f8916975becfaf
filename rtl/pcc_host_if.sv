module pcc_host_if
  import pcc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         host_req,
  input  logic         host_we,
  input  logic [12:0]  host_addr,
  input  logic [63:0]  host_wdata,
  input  logic [7:0]   host_wstrb,
  input  logic         host_last,
  output logic         host_gnt,
  output logic         host_rvalid,
  output logic         host_err,
  output logic [63:0]  host_rdata,
  input  logic [4:0]   owner,
  input  logic         quiet,
  output logic         mem_enable,
  output logic         mem_write,
  output logic [5:0]   mem_bank,
  output logic [7:0]   mem_row,
  output logic [63:0]  mem_wdata,
  output logic [5:0]   read_bank,
  input  logic [63:0]  mem_rdata,
  output logic         ucode_enable,
  output logic         ucode_write,
  output logic [7:0]   ucode_addr,
  output logic [127:0] ucode_wdata,
  input  logic [127:0] ucode_rdata
);

  typedef struct packed {
    logic        we;
    logic [12:0] addr;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
    logic        last;
  } request_t;

  // queue entries carry the address decode, done on the way in
  typedef struct packed {
    logic        we;
    logic [8:0]  word;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
    logic [5:0]  bank;
    logic        ucode;
    logic        unmapped;
    logic        format_error;
    logic        full;
    logic        empty;
  } entry_t;

  // boundary register
  logic     request_valid;
  request_t request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= host_req;
    end
  end

  always_ff @(posedge clk) begin
    if (host_req) begin
      request.we <= host_we;
      request.addr <= host_addr;
      request.wdata <= host_wdata;
      request.wstrb <= host_wstrb;
      request.last <= host_last;
    end
  end

  // address decode
  logic [3:0]   page;
  logic [8:0]   request_word;
  logic         page_input0;
  logic         page_input1;
  logic         page_parameter;
  logic         page_result0;
  logic         page_result1;
  logic         page_ucode;
  logic         result_space;
  logic         mapped;
  entry_t       decoded;

  assign page = request.addr[12:9];
  assign request_word = request.addr[8:0];
  assign page_input0 = page == PAGE_IN0;
  assign page_input1 = page == PAGE_IN1;
  assign page_parameter = page == PAGE_PAR;
  assign page_result0 = page == PAGE_RES0;
  assign page_result1 = page == PAGE_RES1;
  assign page_ucode = page == PAGE_UCODE;
  assign result_space = page_result0 | page_result1;
  assign mapped = ((page_input0 | page_input1 | result_space) & ~request_word[8]) | page_parameter | page_ucode;

  assign decoded.we = request.we;
  assign decoded.word = request_word;
  assign decoded.wdata = request.wdata;
  assign decoded.wstrb = request.wstrb;
  assign decoded.bank[0] = page_input0;
  assign decoded.bank[1] = page_input1;
  assign decoded.bank[2] = page_parameter & ~request_word[8];
  assign decoded.bank[3] = page_parameter & request_word[8];
  assign decoded.bank[4] = page_result0;
  assign decoded.bank[5] = page_result1;
  assign decoded.ucode = page_ucode;
  assign decoded.unmapped = ~mapped;
  assign decoded.format_error = request.we & ((request.wstrb != 8'hff) | (request.last != request_word[0]));

  // bits 63:32 of a result buffer are not stored
  assign decoded.full = result_space ? (&request.wstrb[3:0]) : (&request.wstrb);
  assign decoded.empty = result_space ? ~(|request.wstrb[3:0]) : ~(|request.wstrb);

  // request queue with the oldest entry always in entry 0, so the head needs no read multiplexer
  // three entries are the most that the top's five credits can fill, because a returned credit
  // is spent two cycles after its grant at the earliest (make proof)
  localparam int QUEUE_DEPTH = 3;

  entry_t       queue [QUEUE_DEPTH];
  logic [1:0]   count;
  logic [1:0]   fill_index;
  logic         pop;
  entry_t       head;
  logic         head_valid;

  assign fill_index = count - {1'b0, pop};

  for (genvar index = 0; index < QUEUE_DEPTH - 1; index++) begin : g_entry
    logic fill;
    logic shift;

    assign fill = request_valid & (fill_index == index);
    assign shift = pop & (count > index + 1);

    always_ff @(posedge clk) begin
      if (fill | shift) begin
        queue[index] <= fill ? decoded : queue[index + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid & (fill_index == 2'(QUEUE_DEPTH - 1))) begin
      queue[QUEUE_DEPTH - 1] <= decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, request_valid} - {1'b0, pop};
    end
  end

  assign head = queue[0];
  assign head_valid = count != 2'd0;

  // refusal rules
  logic [8:0]   word;
  logic [5:0]   bank;
  logic [5:0]   bank_owner;
  logic         owned;
  logic         staged;
  logic [7:0]   staged_addr;
  logic [63:0]  staged_data;
  logic         staged_match;
  logic         ucode_refused;
  logic         refused;

  assign word = head.word;
  assign bank = head.bank;
  assign bank_owner = {owner[FLAG_RES1], owner[FLAG_RES0], owner[FLAG_PAR], owner[FLAG_PAR], owner[FLAG_IN1], owner[FLAG_IN0]};
  assign owned = |(bank & bank_owner);
  assign staged_match = staged & (staged_addr == word[8:1]);
  assign ucode_refused = head.ucode & (~quiet | head.format_error | (head.we & word[0] & ~staged_match));
  assign refused = head.unmapped | owned | ucode_refused;

  // access sequencing
  logic         merge_phase;
  logic         serve;
  logic         accepted;
  logic         data_access;
  logic         data_read;
  logic         ucode_read;
  logic         merge_start;

  assign serve = head_valid & ~merge_phase;
  assign accepted = serve & ~refused;
  assign data_access = accepted & ~head.ucode;
  assign data_read = data_access & ~head.we;
  assign ucode_read = accepted & head.ucode & ~head.we;
  assign merge_start = data_access & head.we & ~head.full & ~head.empty;
  assign pop = (serve & ~merge_start) | merge_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_phase <= 1'b0;
    end else begin
      merge_phase <= merge_start;
    end
  end

  // a partial write reads the word first and writes the merged word in the next cycle
  logic [63:0]  strobe_mask;
  logic [63:0]  merged;

  for (genvar index = 0; index < 8; index++) begin : g_mask
    assign strobe_mask[8 * index +: 8] = {8{head.wstrb[index]}};
  end

  assign merged = (head.wdata & strobe_mask) | (mem_rdata & ~strobe_mask);

  assign mem_enable = (data_access & ~(head.we & head.empty)) | merge_phase;
  assign mem_write = merge_phase | (head.we & head.full);
  assign mem_bank = bank;
  assign mem_row = word[7:0];
  assign mem_wdata = merged;

  // microcode, low half staged until its high half arrives
  assign ucode_enable = accepted & head.ucode & (~head.we | word[0]);
  assign ucode_write = ucode_enable & head.we;
  assign ucode_addr = word[8:1];
  assign ucode_wdata = {head.wdata, staged_data};

  // any other microcode write, accepted or refused, drops the staged half
  logic         ucode_write_seen;
  logic         low_half_staged;

  assign ucode_write_seen = serve & head.ucode & head.we;
  assign low_half_staged = accepted & head.ucode & head.we & ~word[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= (staged & ~ucode_write_seen) | low_half_staged;
    end
  end

  always_ff @(posedge clk) begin
    if (low_half_staged) begin
      staged_addr <= word[8:1];
      staged_data <= head.wdata;
    end
  end

  // response, one cycle after the macro access and the grant
  logic         response_error;
  logic         response_ucode;
  logic         response_half;

  always_ff @(posedge clk) begin
    if (pop | merge_start) begin
      response_error <= serve & refused;
      response_ucode <= ucode_read;
      response_half <= word[0];
      read_bank <= (data_read | merge_start) ? bank : 6'b000000;
    end
  end

  // boundary outputs
  logic [63:0]  ucode_half;

  assign ucode_half = response_ucode ? (response_half ? ucode_rdata[127:64] : ucode_rdata[63:0]) : 64'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_gnt <= 1'b0;
      host_rvalid <= 1'b0;
      host_err <= 1'b0;
    end else begin
      host_gnt <= pop;
      host_rvalid <= host_gnt;
      host_err <= host_gnt & response_error;
    end
  end

  always_ff @(posedge clk) begin
    if (host_gnt) begin
      host_rdata <= mem_rdata | ucode_half;
    end
  end

endmodule
