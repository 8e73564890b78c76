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

  // Longer than the way from a request to HOLD (3 cycles of phase and 8 of ENTER)
  localparam int LOW_CYCLES = 16;

  state_t                state;
  logic [2:0]            count;
  logic                  requested;
  logic [LOW_CYCLES-1:0] low_history;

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
        requested <= 1'b0;
        if (reset_n) begin
          state <= LEAVE;
        end
      end

      // The restart and the hold reach the dividers through one pipeline, so
      // here the own count gives the restarted dividers' phase, which the
      // phase input shows only from the fifth cycle of LEAVE
      LEAVE: begin
        count <= count + 3'd1;
        if (!reset_n) begin
          requested <= 1'b1;
        end
        if ((!reset_n || requested) && (count[1:0] == 2'd3)) begin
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

    // A reset held this long has reached HOLD already. Forcing HOLD here
    // gives the state a known value at power-up in a four-state netlist
    // simulation, where the default branch above cannot act.
    if (&low_history) begin
      state <= HOLD;
      count <= '0;
      requested <= 1'b0;
    end
  end

  // LOW HISTORY
  always_ff @(posedge clk) begin
    low_history <= {low_history[LOW_CYCLES-2:0], ~reset_n};
  end

  // REGISTERED OUTPUTS
  always_ff @(posedge clk) begin
    domain_rst_n <= (state == RUN);
    div_rst_n <= (state != HOLD);
  end

endmodule
