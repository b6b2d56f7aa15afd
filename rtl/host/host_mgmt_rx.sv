// Capture of one hyperframe's management channel from a link receiver.
module host_mgmt_rx (
  // RADIO DOMAIN
  input  logic        clk_radio,
  input  logic        rst_radio,
  input  logic [31:0] word,
  input  logic        word_valid,
  input  logic [3:0]  word_index,
  input  logic [5:0]  bf_index,
  input  logic [15:0] hfn,
  input  logic        locked,

  // CONTROL DOMAIN
  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        capture_start,
  input  logic        capture_cancel,
  output logic        capture_busy,
  output logic        capture_done,
  input  logic [4:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic [15:0] hfn_held          // stable once capture_done is set
);

  // RADIO SIDE
  // Words 0 to 31 hold word 0 of basic frames 32 to 63. Capture restarts if
  // the link loses lock or a basic frame is missing.
  typedef enum logic [1:0] {WAIT_REQUEST, ARMED, CAPTURE} radio_state_t;

  radio_state_t state;
  logic         req_radio;
  logic         req;
  logic         ack;
  logic [5:0]   expected_bf;
  logic         control_word;
  logic         first_word;
  logic         next_word;

  sync_bit req_sync (.clk(clk_radio), .rst(rst_radio), .d(req), .q(req_radio));

  assign control_word = word_valid && word_index == 4'd0 && locked;
  assign first_word   = state == ARMED && req_radio && control_word && bf_index == 6'd32;
  assign next_word    = state == CAPTURE && req_radio && control_word && bf_index == expected_bf;

  always_ff @(posedge clk_radio or posedge rst_radio) begin
    if (rst_radio) begin
      state       <= WAIT_REQUEST;
      ack         <= 1'b0;
      expected_bf <= '0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (!req_radio) ack <= 1'b0;
          else if (!ack)  state <= ARMED;
        end
        ARMED: begin
          if (!req_radio) begin
            state <= WAIT_REQUEST;
          end else if (first_word) begin
            expected_bf <= 6'd33;
            state       <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (!req_radio) begin
            state <= WAIT_REQUEST;
          end else if (next_word) begin
            expected_bf <= expected_bf + 6'd1;
            if (bf_index == 6'd63) begin
              ack   <= 1'b1;
              state <= WAIT_REQUEST;
            end
          end else if (!locked || (word_valid && word_index == 4'd0)) begin
            state <= ARMED;
          end
        end
        default: state <= WAIT_REQUEST;
      endcase
    end
  end

  // BUFFER
  // The write is registered on its way to the block RAM, so the acknowledge
  // leads the last write by one clk_radio cycle. It then crosses two
  // clk_ctrl stages, so the word is in the RAM before clk_ctrl can read it.
  // The buffer is kept in block RAM to spare the LUTs that 32 words take.
  (* ram_style = "block" *) logic [31:0] buffer [32];

  logic        write;
  logic [4:0]  write_addr;
  logic [31:0] write_data;

  always_ff @(posedge clk_radio or posedge rst_radio) begin
    if (rst_radio) write <= 1'b0;
    else           write <= first_word || next_word;
  end

  // The capture's HFN is kept through a radio reset, as the buffer is.
  always_ff @(posedge clk_radio) begin
    if (first_word) hfn_held <= hfn;
    write_addr <= bf_index[4:0];
    write_data <= word;
    if (write) buffer[write_addr] <= write_data;
  end

  always_ff @(posedge clk_ctrl) begin
    rd_data <= buffer[rd_addr];
  end

  // CONTROL SIDE
  typedef enum logic [1:0] {IDLE, REQUEST, RELEASE} ctrl_state_t;

  ctrl_state_t ctrl_state;
  logic        pending_request;
  logic [1:0]  ack_stages;
  logic        ack_ctrl;

  always_ff @(posedge clk_ctrl) ack_stages <= {ack_stages[0], ack};
  assign ack_ctrl = ack_stages[1];

  always_ff @(posedge clk_ctrl or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      ctrl_state      <= IDLE;
      req             <= 1'b0;
      pending_request <= 1'b0;
      capture_done    <= 1'b0;
    end else begin
      case (ctrl_state)
        IDLE: begin
          if (pending_request && !ack_ctrl) begin
            req             <= 1'b1;
            pending_request <= 1'b0;
            ctrl_state      <= REQUEST;
          end
        end
        REQUEST: begin
          if (capture_cancel) begin
            req        <= 1'b0;
            ctrl_state <= RELEASE;
          end else if (ack_ctrl) begin
            req          <= 1'b0;
            capture_done <= 1'b1;
            ctrl_state   <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_ctrl) ctrl_state <= IDLE;
        end
        default: ctrl_state <= IDLE;
      endcase

      if (capture_start) begin
        pending_request <= 1'b1;
        capture_done    <= 1'b0;
      end else if (capture_cancel) begin
        pending_request <= 1'b0;
      end
    end
  end

  assign capture_busy = pending_request || ctrl_state == REQUEST;

endmodule
