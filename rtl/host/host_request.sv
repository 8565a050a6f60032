// Host request parser and response builder

module host_request
  import host_eth_pkg::*;
  import host_regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Receive buffer, data two cycles after the address
  input  logic        rx_desc_valid,
  output logic        rx_desc_ready,
  input  rx_desc_t    rx_desc,
  output logic        rx_rd_en,
  output logic [8:0]  rx_rd_addr,
  input  logic [31:0] rx_rd_data,
  output buf_ptr_t    rx_rd_gray,

  // Transmit buffer and the transmit side's read pointer (gray)
  output logic        tx_wr_en,
  output logic [8:0]  tx_wr_addr,
  output logic [31:0] tx_wr_data,
  input  buf_ptr_t    tx_rd_gray,
  output logic        tx_desc_valid,
  input  logic        tx_desc_ready,
  output tx_desc_t    tx_desc,

  input  logic [47:0] mac_addr,

  // Register bus
  output logic        bus_valid,
  output logic        bus_write,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  bus_status_e bus_status,

  output logic        ev_frame,
  output logic        ev_bad
);

  typedef enum logic [3:0] {
    RQ_IDLE, RQ_HEADER, RQ_SPACE, RQ_OP_READ, RQ_OP_WAIT, RQ_BUS, RQ_REPLY, RQ_FINISH
  } rq_state_e;

  rq_state_e   state;
  buf_ptr_t    rd_ptr;
  buf_ptr_t    wr_ptr;
  buf_ptr_t    tx_rd_sync;
  buf_ptr_t    tx_used;
  logic [2:0]  read_wait;
  logic [15:0] seq;
  logic [7:0]  op_total;
  logic [7:0]  op_left;
  logic [7:0]  flags;
  buf_ptr_t    need;
  logic [31:0] word_a;
  logic [7:0]  op_status;
  logic [31:0] op_data;
  logic        reply_second;
  logic        saw_bad_op;
  logic        space_ok;
  logic        space_settle;

  sync_bits #(.WIDTH(BUF_ADDR_W + 1)) u_tx_sync (.clk, .rst_n, .in(tx_rd_gray), .out(tx_rd_sync));

  assign tx_used    = wr_ptr - gray2bin(tx_rd_sync);
  assign rx_rd_addr = rd_ptr[8:0];

  // Register bus result to response status
  function automatic logic [7:0] op_result(input logic [7:0] opcode, input bus_status_e status);
    case (status)
      BUS_OK:        return (opcode == OPC_READ) ? OPS_READ_OK : OPS_WRITE_OK;
      BUS_UNMAPPED:  return OPS_UNMAPPED;
      BUS_READ_ONLY: return OPS_READ_ONLY;
      default:       return OPS_BUSY;
    endcase
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= RQ_IDLE;
      rd_ptr        <= '0;
      rx_rd_gray    <= '0;
      wr_ptr        <= '0;
      rx_rd_en      <= 1'b0;
      rx_desc_ready <= 1'b0;
      tx_wr_en      <= 1'b0;
      tx_desc_valid <= 1'b0;
      bus_valid     <= 1'b0;
      ev_frame      <= 1'b0;
      ev_bad        <= 1'b0;
      read_wait     <= '0;
      op_left       <= '0;
      reply_second  <= 1'b0;
      saw_bad_op    <= 1'b0;
      space_ok      <= 1'b0;
      space_settle  <= 1'b0;
    end else begin
      space_ok      <= tx_used + need <= buf_ptr_t'(1 << BUF_ADDR_W);
      space_settle  <= 1'b0;
      rx_rd_en      <= 1'b0;
      rx_desc_ready <= 1'b0;
      tx_wr_en      <= 1'b0;
      bus_valid     <= 1'b0;
      ev_frame      <= 1'b0;
      ev_bad        <= 1'b0;
      rx_rd_gray    <= bin2gray(rd_ptr);
      if (tx_desc_valid && tx_desc_ready) tx_desc_valid <= 1'b0;
      if (rx_rd_en) rd_ptr <= rd_ptr + 1'b1;
      if (read_wait != 0) read_wait <= read_wait - 1'b1;

      case (state)
        // Read the first payload word of the next frame
        RQ_IDLE: if (rx_desc_valid && !tx_desc_valid) begin
          rx_rd_en   <= 1'b1;
          read_wait  <= 3'd3;
          saw_bad_op <= 1'b0;
          state      <= RQ_HEADER;
        end

        RQ_HEADER: if (read_wait == 0) begin
          {seq, op_total, flags} <= rx_rd_data;
          op_left <= rx_rd_data[15:8];
          need    <= buf_ptr_t'(1) + buf_ptr_t'({rx_rd_data[15:8], 1'b0});
          space_settle <= 1'b1;
          state   <= RQ_SPACE;
        end

        // Wait for room for the whole response, then write its first word.
        // The room flag is registered, so it is used from the second cycle.
        RQ_SPACE: if (space_ok && !space_settle) begin
          tx_wr_en   <= 1'b1;
          tx_wr_addr <= wr_ptr[8:0];
          tx_wr_data <= {seq, op_total, flags | FLAG_RESPONSE};
          wr_ptr     <= wr_ptr + 1'b1;
          state      <= (op_left == 0) ? RQ_FINISH : RQ_OP_READ;
        end

        // Read the two words of an operation
        RQ_OP_READ: begin
          rx_rd_en  <= 1'b1;
          read_wait <= 3'd3;
          state     <= RQ_OP_WAIT;
        end

        RQ_OP_WAIT: begin
          if (read_wait == 3'd3) rx_rd_en <= 1'b1;
          if (read_wait == 3'd1) word_a <= rx_rd_data;
          if (read_wait == 0) begin
            bus_addr  <= word_a[23:0];
            bus_wdata <= rx_rd_data;
            bus_write <= word_a[31:24] == OPC_WRITE;
            if (word_a[31:24] == OPC_READ || word_a[31:24] == OPC_WRITE) begin
              bus_valid <= 1'b1;
              state     <= RQ_BUS;
            end else begin
              op_status  <= OPS_BAD_OP;
              op_data    <= rx_rd_data;
              saw_bad_op <= 1'b1;
              state      <= RQ_REPLY;
            end
          end
        end

        RQ_BUS: if (bus_ack) begin
          op_status <= op_result(word_a[31:24], bus_status);
          op_data   <= bus_write ? bus_wdata : (bus_status == BUS_OK ? bus_rdata : 32'd0);
          state     <= RQ_REPLY;
        end

        // Write the operation back with its status and data
        RQ_REPLY: begin
          tx_wr_en     <= 1'b1;
          tx_wr_addr   <= wr_ptr[8:0];
          tx_wr_data   <= reply_second ? op_data : {op_status, word_a[23:0]};
          wr_ptr       <= wr_ptr + 1'b1;
          reply_second <= !reply_second;
          if (reply_second) begin
            op_left <= op_left - 1'b1;
            state   <= (op_left == 8'd1) ? RQ_FINISH : RQ_OP_READ;
          end
        end

        // Hand the response to the transmit side and free the request
        default: begin
          tx_desc_valid <= 1'b1;
          tx_desc       <= '{dst_mac: rx_desc.src_mac, src_mac: mac_addr, words: need};
          rx_desc_ready <= 1'b1;
          ev_frame      <= 1'b1;
          ev_bad        <= saw_bad_op;
          state         <= RQ_IDLE;
        end
      endcase
    end
  end

endmodule
