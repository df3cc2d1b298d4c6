// ---------------------------------------------------------------------------
// egress_issue.sv
// Egress read requests, output credits and page release
// ---------------------------------------------------------------------------

module egress_issue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        plan_valid,
  output logic        plan_pop,
  input  logic [49:0] plan_data,

  output logic        read_request,
  output logic [7:0]  read_banks,
  output logic [7:0]  read_addr,
  input  logic        read_grant,

  input  logic        credit_return,

  output logic        issue_valid,
  output logic [35:0] issue_info,

  output logic [4:0]  link_read_first,
  input  logic [4:0]  link_next_first,
  output logic [4:0]  link_read_second,
  input  logic [4:0]  link_next_second,

  output logic [1:0]  drop_valid,
  output logic [9:0]  drop_page
);

  localparam logic [2:0] CREDITS = 3'd5;

  typedef struct packed {
    logic [4:0] first_page;
    logic [4:0] first_pip;
    logic       start_pair;
    logic [5:0] start_byte;
    logic [5:0] end_pair;
    logic [6:0] first_count;
    logic [6:0] last_count;
    logic       first;
    logic       last;
    logic       merged;
    logic [1:0] port;
    logic [7:0] frames;
  } plan_t;

  // Carried with the read to the aligner
  typedef struct packed {
    logic [2:0] bank;
    logic [5:0] rotate;
    logic [5:0] fill;
    logic [6:0] total;
    logic       datagram_first;
    logic       datagram_last;
    logic       header;
    logic       merged;
    logic [1:0] port;
    logic [7:0] frames;
  } chunk_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] addr;
    logic       drop;
    logic [4:0] page;
    chunk_t     chunk;
  } request_t;

  // ===========================================================================
  // Frame position
  // ===========================================================================

  // pair counts the pairs of the frame, and page and pip give the page and
  // the pair in that page where the pair lies
  plan_t      frame;
  plan_t      plan;
  logic       frame_valid;
  logic [5:0] pair;
  logic [4:0] page;
  logic [4:0] pip;
  logic       skip_first;
  logic       at_start;
  logic [5:0] fill;

  logic       request_load;
  logic       frame_done;
  logic       frame_load;

  assign plan     = plan_data;

  // The start page and pair are taken from the plan as the frame is loaded
  logic unused_start;
  assign unused_start = ^{frame.first_page, frame.first_pip};
  assign at_start = pair == {5'd0, frame.start_pair};

  // ===========================================================================
  // Request formation
  // ===========================================================================

  request_t   request;
  request_t   formed;
  logic [5:0] low;
  logic [6:0] count;
  logic [5:0] fill_in;
  logic [6:0] total;
  logic       end_of_frame;
  logic       chunk_last;

  assign end_of_frame = pair == frame.end_pair;
  assign chunk_last   = end_of_frame & frame.last;
  assign low          = at_start ? frame.start_byte : 6'd0;

  always_comb begin
    if (at_start) begin
      count = frame.first_count;
    end else if (end_of_frame) begin
      count = frame.last_count;
    end else begin
      count = 7'd64;
    end
  end

  assign fill_in      = (at_start & frame.first) ? 6'd0 : fill;
  assign total        = {1'b0, fill_in} + count;

  always_comb begin
    formed                      = '0;
    formed.valid                = frame_valid;
    formed.addr                 = {page, pip[4:2]};
    formed.drop                 = end_of_frame | (pip == 5'd31);
    formed.page                 = page;
    formed.chunk.bank           = page[2:0] + {pip[1:0], 1'b0};
    formed.chunk.rotate         = low - fill_in;
    formed.chunk.fill           = fill_in;
    formed.chunk.total          = total;
    formed.chunk.datagram_first = at_start & frame.first;
    formed.chunk.datagram_last  = chunk_last;
    formed.chunk.header         = at_start & frame.first & frame.merged;
    formed.chunk.merged         = frame.merged;
    formed.chunk.port           = frame.port;
    formed.chunk.frames         = frame.frames;
  end

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  // One credit for each entry of the output chunk queue. A credit is taken
  // by a grant and returned when the chunk leaves the queue.
  logic [2:0] credits;
  logic [2:0] credits_granted;
  logic       request_valid_next;

  // The two banks of the pair, decoded as the request is loaded
  logic [7:0] formed_banks;
  logic [7:0] request_banks;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      formed_banks[b] = (formed.chunk.bank == b[2:0]) | (formed.chunk.bank + 3'd1 == b[2:0]);
    end
  end

  assign read_banks   = request_banks;
  assign read_addr    = request.addr;

  assign request_load = !request.valid | read_grant;
  assign frame_done   = frame_valid & request_load & end_of_frame;
  assign frame_load   = (!frame_valid | frame_done) & plan_valid;
  assign plan_pop     = frame_load;

  // The request to the arbiter is registered from the next request and credit
  // count, which keeps the credit counter out of the bank grant path. A
  // returned credit joins last, because it arrives late from m_axis_tready.
  assign credits_granted    = credits - {2'd0, read_grant};

  // Pages are followed through their links. A frame whose output starts at
  // its second pair, with its first pair the last of a page, starts on the
  // next page and drops its first page as it is loaded.
  assign link_read_first  = page;
  assign link_read_second = plan.first_page;
  assign skip_first       = plan.start_pair & (plan.first_pip == 5'd31);
  assign request_valid_next = request_load ? formed.valid : request.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= '0;
      request_banks <= '0;
      frame         <= '0;
      frame_valid   <= 1'b0;
      pair          <= 6'd0;
      page          <= 5'd0;
      pip           <= 5'd0;
      fill          <= 6'd0;
      credits       <= CREDITS;
      read_request  <= 1'b0;
    end else begin
      if (request_load) begin
        request       <= formed;
        request_banks <= formed_banks;
      end

      if (frame_valid & request_load) begin
        fill <= total[5:0];
        pair <= pair + 6'd1;
        pip  <= pip + 5'd1;
        if (pip == 5'd31) begin
          page <= link_next_first;
        end
      end

      if (frame_load) begin
        frame       <= plan;
        frame_valid <= 1'b1;
        pair        <= {5'd0, plan.start_pair};
        page        <= skip_first ? link_next_second : plan.first_page;
        pip         <= plan.first_pip + {4'd0, plan.start_pair};
      end else if (frame_done) begin
        frame_valid <= 1'b0;
      end

      credits      <= credits_granted + {2'd0, credit_return};
      read_request <= request_valid_next & (credit_return | (credits_granted != 3'd0));
    end
  end

  assign issue_valid = read_grant;
  assign issue_info  = request.chunk;

  // ===========================================================================
  // Page drops
  // ===========================================================================

  // A page loses the frame's hold one cycle after the grant of the frame's
  // last read in it. Its next writer reaches the bank several cycles after
  // the read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 2'd0;
      drop_page  <= 10'd0;
    end else begin
      drop_valid <= {frame_load & skip_first, read_grant & request.drop};
      drop_page  <= {plan.first_page, request.page};
    end
  end

  always_ff @(posedge clk) if (rst_n) begin
    assert (credits <= CREDITS)
      else $error("egress_issue: credit count out of range");
    assert (!(read_grant & !read_request))
      else $error("egress_issue: grant without a request");
    assert (read_request == (request.valid & (credits != 3'd0)))
      else $error("egress_issue: registered request differs from its credit count");
  end

endmodule
