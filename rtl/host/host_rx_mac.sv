// Host receive MAC

module host_rx_mac
  import host_eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  gmii_rxd,
  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,

  // Receive buffer write port and the engine's read pointer (gray)
  output logic        buf_wr_en,
  output logic [8:0]  buf_wr_addr,
  output logic [31:0] buf_wr_data,
  input  buf_ptr_t    buf_rd_gray,

  output logic        desc_valid,
  input  logic        desc_ready,
  output rx_desc_t    desc,

  // One-cycle events
  output logic        ev_fcs_err,
  output logic        ev_bad,
  output logic        ev_drop
);

  typedef enum logic [2:0] {RX_IDLE, RX_PREAMBLE, RX_BODY, RX_CRC, RX_END, RX_DROP} rx_state_e;

  // Register the inputs
  logic [7:0] rxd;
  logic       rx_dv;
  logic       rx_er;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd   <= '0;
      rx_dv <= 1'b0;
      rx_er <= 1'b0;
    end else begin
      rxd   <= gmii_rxd;
      rx_dv <= gmii_rx_dv;
      rx_er <= gmii_rx_er;
    end
  end

  // Engine read pointer
  buf_ptr_t rd_gray_sync;
  buf_ptr_t rd_ptr;

  sync_bits #(.WIDTH(BUF_ADDR_W + 1)) u_rd_sync (.clk, .rst_n, .in(buf_rd_gray), .out(rd_gray_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rd_ptr <= '0;
    else rd_ptr <= gray2bin(rd_gray_sync);
  end

  // Frame state
  rx_state_e   state;
  logic [10:0] count;        // bytes from the destination address, saturating
  logic [31:0] crc;
  logic [47:0] src_mac;
  logic [15:0] ethertype;
  logic [7:0]  op_count;
  logic        err_seen;
  logic        overflow;
  buf_ptr_t    wr_ptr;       // first word of this frame, the committed end
  buf_ptr_t    words;        // words written for this frame
  buf_ptr_t    need;         // words the frame holds, 1 + 2 per operation
  logic [23:0] word_acc;

  logic [10:0] payload;      // payload byte number
  logic        in_payload;
  logic        word_done;
  logic        room;

  assign payload    = count - 11'(HEADER_BYTES);
  assign in_payload = count >= 11'(HEADER_BYTES);
  assign word_done  = in_payload && payload[1:0] == 2'd3;

  // Room is registered. It may lag by a cycle, which is safe because words
  // are written at most every fourth cycle and the engine only frees space.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) room <= 1'b1;
    else room <= (wr_ptr + words - rd_ptr) != buf_ptr_t'(1 << BUF_ADDR_W);
  end

  // Judge the frame two cycles after its end, from flags registered in the
  // cycle after it
  logic [10:0] need_bytes;
  logic        fcs_ok;
  logic        form_ok;
  logic        words_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= RX_IDLE;
      count      <= '0;
      crc        <= CRC32_INIT;
      err_seen   <= 1'b0;
      overflow   <= 1'b0;
      wr_ptr     <= '0;
      words      <= '0;
      need       <= '0;
      op_count   <= '0;
      need_bytes <= '0;
      fcs_ok     <= 1'b0;
      form_ok    <= 1'b0;
      words_ok   <= 1'b0;
      desc_valid <= 1'b0;
      ev_fcs_err <= 1'b0;
      ev_bad     <= 1'b0;
      ev_drop    <= 1'b0;
      buf_wr_en  <= 1'b0;
    end else begin
      ev_fcs_err <= 1'b0;
      ev_bad     <= 1'b0;
      ev_drop    <= 1'b0;
      buf_wr_en  <= 1'b0;
      if (desc_valid && desc_ready) desc_valid <= 1'b0;

      case (state)
        RX_IDLE: if (rx_dv) begin
          count    <= '0;
          crc      <= CRC32_INIT;
          err_seen  <= rx_er;
          fcs_ok    <= 1'b0;
          overflow  <= 1'b0;
          words    <= '0;
          need     <= buf_ptr_t'(1);
          op_count <= '0;
          need_bytes <= 11'(HEADER_BYTES + 8);
          if (rxd == 8'h55) state <= RX_PREAMBLE;
          else if (rxd == 8'hD5) state <= RX_BODY;
          else state <= RX_DROP;
        end

        // RX_ER on a preamble byte or the SFD marks the frame as errored, as
        // it does in the body, whatever the byte reads as
        RX_PREAMBLE: begin
          if (!rx_dv) begin
            ev_fcs_err <= err_seen;
            ev_bad     <= !err_seen;
            state      <= RX_IDLE;
          end else begin
            if (rx_er) err_seen <= 1'b1;
            if (rxd == 8'hD5) state <= RX_BODY;
            else if (rxd != 8'h55) state <= RX_DROP;
          end
        end

        RX_BODY: begin
          if (rx_dv) begin
            crc <= crc32_byte(crc, rxd);
            if (rx_er) err_seen <= 1'b1;
            if (count != '1) count <= count + 1'b1;
            if (in_payload && payload == 11'd2) begin
              op_count <= rxd;
              need     <= buf_ptr_t'(1) + buf_ptr_t'({rxd, 1'b0});
              // Sequence, count, flags, the operations and the FCS
              need_bytes <= 11'(HEADER_BYTES + 8) + {rxd, 3'b000};
            end

            // Write each payload word the frame claims, while there is room
            if (word_done && words < need) begin
              if (room) begin
                buf_wr_en   <= 1'b1;
                buf_wr_addr <= 9'(wr_ptr + words);
                buf_wr_data <= {word_acc, rxd};
                words       <= words + 1'b1;
              end else overflow <= 1'b1;
            end
          end else state <= RX_CRC;
        end

        // Compare the final CRC and the lengths in a cycle of their own
        RX_CRC: begin
          fcs_ok    <= crc == CRC32_RESIDUE && !err_seen;
          form_ok   <= ethertype == HOST_ETHERTYPE &&
                       count >= 11'(MIN_FRAME) && count <= 11'(MAX_FRAME) &&
                       op_count <= 8'(MAX_OPS) && count >= need_bytes;
          words_ok  <= words == need;
          state     <= RX_END;
        end

        // A frame that ends while the last descriptor still waits for the
        // descriptor FIFO is dropped and counted
        RX_END: begin
          state <= RX_IDLE;
          if (!fcs_ok) ev_fcs_err <= 1'b1;
          else if (!form_ok) ev_bad <= 1'b1;
          else if (overflow || desc_valid) ev_drop <= 1'b1;
          else if (!words_ok) ev_bad <= 1'b1;
          else begin
            desc_valid <= 1'b1;
            desc       <= '{src_mac: src_mac};
            wr_ptr     <= wr_ptr + need;
          end
        end

        // Count a dropped frame once it has ended
        default: begin
          if (!rx_dv) begin
            ev_fcs_err <= err_seen;
            ev_bad     <= !err_seen;
            state      <= RX_IDLE;
          end else if (rx_er) err_seen <= 1'b1;
        end
      endcase
    end
  end

  // Header fields and the payload word being assembled
  always_ff @(posedge clk) begin
    if (state == RX_BODY && rx_dv) begin
      if (count >= 11'd6 && count < 11'd12) src_mac <= {src_mac[39:0], rxd};
      if (count == 11'd12 || count == 11'd13) ethertype <= {ethertype[7:0], rxd};
      word_acc <= {word_acc[15:0], rxd};
    end
  end

endmodule
