// Orders the domain and divider resets so that divided clocks run while their domains are held.
module reset_sequencer (
  input  logic clk,
  input  logic reset_n,           // synchronized rst_n
  input  logic enter,             // running dividers are at the phase to enter reset
  output logic domain_rst_n,
  output logic div_rst_n
);

  typedef enum logic [1:0] {
    RUN,
    ENTER,
    HOLD,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       requested;

  // SEQUENCE
  // A request is held until the dividers reach the phase to enter, so a
  // short rst_n pulse still runs the whole sequence. An unknown state after
  // power-up falls into the default branch and enters reset.
  always_ff @(posedge clk) begin
    case (state)
      RUN: begin
        if (!reset_n) begin
          requested <= 1'b1;
        end
        if ((!reset_n || requested) && enter) begin
          state <= ENTER;
          count <= '0;
        end
      end

      ENTER: begin
        requested <= 1'b0;
        count <= count + 3'd1;
        if (count == 3'd7) begin
          state <= HOLD;
        end
      end

      HOLD: begin
        count <= '0;
        if (reset_n) begin
          state <= LEAVE;
        end
      end

      LEAVE: begin
        count <= count + 3'd1;
        if (!reset_n) begin
          state <= ENTER;
          count <= '0;
        end else if (count == 3'd7) begin
          state <= RUN;
        end
      end

      default: begin
        state <= ENTER;
        count <= '0;
        requested <= 1'b0;
      end
    endcase
  end

  // REGISTERED OUTPUTS
  always_ff @(posedge clk) begin
    domain_rst_n <= (state == RUN);
    div_rst_n <= (state != HOLD);
  end

endmodule
