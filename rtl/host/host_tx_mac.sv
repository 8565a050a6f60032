// Host transmit MAC

module host_tx_mac
  import host_eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  tx_desc_t    desc,

  // Transmit buffer read port, data two cycles after the address
  output logic        buf_rd_en,
  output logic [8:0]  buf_rd_addr,
  input  logic [31:0] buf_rd_data,
  output buf_ptr_t    buf_rd_gray,

  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,
  output logic        gmii_tx_er
);

  localparam int PAD_BYTES = MIN_FRAME - 4;

  typedef enum logic [2:0] {TX_IDLE, TX_PREAMBLE, TX_FRAME, TX_FCS, TX_GAP} tx_state_e;

  tx_state_e   state;
  logic [10:0] pos;
  logic [10:0] frame_last;    // last byte before the FCS
  logic [10:0] payload_last;  // last payload byte
  logic        has_payload;
  logic        in_header;
  logic        in_payload;
  logic        reading;
  buf_ptr_t    last_read;
  logic [111:0] header;
  logic [10:0] desc_payload_end;
  buf_ptr_t    reads;
  buf_ptr_t    rd_ptr;
  logic [31:0] crc;
  logic [7:0]  byte_out;
  logic [31:0] word;

  assign desc_ready  = rst_n && state == TX_IDLE;
  assign desc_payload_end = 11'(HEADER_BYTES) + 11'({desc.words, 2'b00});

  // Read word w three bytes before it is sent, and load it into the word
  // shift register in the cycle before its first byte
  assign buf_rd_en   = reading && pos[1:0] == 2'd3;
  assign buf_rd_addr = rd_ptr[8:0];

  // Byte of the frame at pos, the header shifts out of a register
  always_comb begin
    if (in_header) byte_out = header[111:104];
    else if (in_payload) byte_out = word[31:24];
    else byte_out = 8'h00;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= TX_IDLE;
      frame_last   <= '0;
      payload_last <= '0;
      has_payload  <= 1'b0;
      in_header    <= 1'b0;
      in_payload   <= 1'b0;
      reading      <= 1'b0;
      last_read    <= '0;
      header       <= '0;
      word         <= '0;
      pos         <= '0;
      reads       <= '0;
      rd_ptr      <= '0;
      buf_rd_gray <= '0;
      crc         <= CRC32_INIT;
      gmii_txd    <= '0;
      gmii_tx_en  <= 1'b0;
    end else begin
      buf_rd_gray <= bin2gray(rd_ptr);
      if (buf_rd_en) begin
        rd_ptr <= rd_ptr + 1'b1;
        reads  <= reads + 1'b1;
        if (reads == last_read) reading <= 1'b0;
      end

      case (state)
        TX_IDLE: begin
          gmii_tx_en <= 1'b0;
          if (desc_valid) begin
            payload_last <= desc_payload_end - 1'b1;
            frame_last   <= ((desc_payload_end > 11'(PAD_BYTES)) ? desc_payload_end : 11'(PAD_BYTES)) - 1'b1;
            has_payload  <= desc.words != 0;
            last_read    <= desc.words - 1'b1;
            header       <= {desc.dst_mac, desc.src_mac, HOST_ETHERTYPE};
            pos          <= '0;
            reads        <= '0;
            state        <= TX_PREAMBLE;
          end
        end

        TX_PREAMBLE: begin
          gmii_tx_en <= 1'b1;
          gmii_txd   <= (pos == 11'd7) ? 8'hD5 : 8'h55;
          pos        <= pos + 1'b1;
          if (pos == 11'd7) begin
            pos       <= '0;
            crc       <= CRC32_INIT;
            in_header <= 1'b1;
            state     <= TX_FRAME;
          end
        end

        TX_FRAME: begin
          gmii_txd <= byte_out;
          crc      <= crc32_byte(crc, byte_out);
          pos      <= pos + 1'b1;
          header   <= header << 8;
          word     <= (pos[1:0] == 2'd1) ? buf_rd_data : word << 8;
          if (pos == 11'(HEADER_BYTES - 1)) in_header <= 1'b0;
          if (pos == 11'(HEADER_BYTES - 4) && has_payload) reading <= 1'b1;
          if (pos == 11'(HEADER_BYTES - 1) && has_payload) in_payload <= 1'b1;
          if (pos == payload_last) in_payload <= 1'b0;
          if (pos == frame_last) begin
            pos   <= '0;
            state <= TX_FCS;
          end
        end

        TX_FCS: begin
          gmii_txd <= ~crc[8*pos[1:0] +: 8];
          pos      <= pos + 1'b1;
          if (pos == 11'd3) begin
            pos   <= '0;
            state <= TX_GAP;
          end
        end

        default: begin
          gmii_tx_en <= 1'b0;
          pos        <= pos + 1'b1;
          if (pos == 11'(IFG_BYTES - 1)) state <= TX_IDLE;
        end
      endcase
    end
  end

  assign gmii_tx_er = 1'b0;

endmodule
