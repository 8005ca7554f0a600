// March C- memory test of the ten SRAMs in turn through their BIST ports.
module nacre_mbist (
  input  logic             clk,
  input  logic             rst_sys_n,
  input  logic             scan_en,
  input  logic             test_mode,   // checks hold off in scan test

  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic             pass,
  output logic [9:0]       fail,
  output logic             finish,
  output logic             hold,

  output logic [9:0]       bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic             bist_data,
  input  logic [9:0][31:0] sram_dout
);

  localparam int MEMORIES = 10;

  // Idle cycles kept around every BIST enable edge and between a start and the first enable.
  localparam logic [2:0] GAP_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ENABLE,
    WAIT_MARCH,
    MARCH,
    WAIT_DISABLE,
    RELEASE
  } state_type;

  // SEQUENCE
  state_type  state;
  logic [2:0] gap;
  logic [3:0] memory;
  logic [2:0] element;
  logic [8:0] count;
  logic       phase;   // 0 read, 1 write of a read-write pair

  // CLOCK GATE
  // Shut outside a run, apart from the edge that clears finish. The gate also opens while rst_sys_n is low, because
  // a simulation that starts with the reset already low sees no reset edge.
  logic bist_clk;

  nacre_clock_gate u_bist_gate (
    .clk     (clk),
    .en      (start | busy | finish | ~rst_sys_n),
    .test_en (scan_en),
    .gclk    (bist_clk)
  );

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic has_read;
  logic has_write;
  logic read_value;
  logic write_value;
  logic descending;
  logic op_read;
  logic last_op;

  assign has_read = element != 3'd0;
  assign has_write = element != 3'd5;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = has_read & ~phase;
  assign last_op = (element == 3'd5) && (count == 9'd511);

  always_ff @(posedge bist_clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state <= IDLE;
      gap <= '0;
      memory <= '0;
      element <= '0;
      count <= '0;
      phase <= 1'b0;
      busy <= 1'b0;
      hold <= 1'b0;
      bist_en <= '0;
      finish <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      finish <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_ENABLE;
            gap <= GAP_CYCLES;
            memory <= '0;
            busy <= 1'b1;
            hold <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
          end
        end

        WAIT_ENABLE: begin
          if (gap != 3'd0) begin
            gap <= gap - 3'd1;
          end else begin
            state <= WAIT_MARCH;
            gap <= GAP_CYCLES;
            bist_en[memory] <= 1'b1;
          end
        end

        WAIT_MARCH: begin
          if (gap != 3'd0) begin
            gap <= gap - 3'd1;
          end else begin
            state <= MARCH;
            element <= '0;
            count <= '0;
            phase <= 1'b0;
          end
        end

        MARCH: begin
          if (op_read && has_write) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 9'd1;
            if (count == 9'd511) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state <= WAIT_DISABLE;
            gap <= GAP_CYCLES;
          end
        end

        WAIT_DISABLE: begin
          if (gap != 3'd0) begin
            gap <= gap - 3'd1;
          end else begin
            bist_en[memory] <= 1'b0;
            if (memory == 4'(MEMORIES - 1)) begin
              state <= RELEASE;
              gap <= 3'd1;
            end else begin
              state <= WAIT_ENABLE;
              gap <= GAP_CYCLES;
              memory <= memory + 4'd1;
            end
          end
        end

        RELEASE: begin
          if (gap != 3'd0) begin
            gap <= gap - 3'd1;
          end else begin
            state <= IDLE;
            busy <= 1'b0;
            hold <= 1'b0;
            finish <= 1'b1;
            done <= 1'b1;
            pass <= fail == '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OPERATIONS
  logic marching;

  assign marching = state == MARCH;

  always_ff @(posedge bist_clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_men <= marching;
      bist_wen <= marching & ~op_read;
      bist_ren <= marching & op_read;
      bist_addr <= descending ? ~count : count;
      bist_data <= write_value;
    end
  end

  // CHECK PIPELINE
  // A read launched here is taken by the SRAM at the next edge and by its output register at the edge after.
  logic [2:0] check_valid;
  logic [2:0] check_value;

  always_ff @(posedge bist_clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      check_valid <= '0;
      check_value <= '0;
    end else begin
      check_valid <= {check_valid[1:0], marching & op_read};
      check_value <= {check_value[1:0], read_value};
    end
  end

  // FAILURES
  always_ff @(posedge bist_clk or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      fail <= '0;
    end else if ((state == IDLE) && start) begin
      fail <= '0;
    end else begin
      for (int index = 0; index < MEMORIES; index++) begin
        if (check_valid[2] && (memory == 4'(index)) && (sram_dout[index] != {32{check_value[2]}})) begin
          fail[index] <= 1'b1;
        end
      end
    end
  end

  // CHECKS
  /* verilator lint_off SYNCASYNCNET */
  idle_outside_run: assert property (@(posedge clk) disable iff ((rst_sys_n !== 1'b1) || (test_mode !== 1'b0))
    busy | (~bist_men & ~bist_wen & ~bist_ren & (check_valid == '0)));
  finish_single_cycle: assert property (@(posedge clk) disable iff ((rst_sys_n !== 1'b1) || (test_mode !== 1'b0))
    !($past(finish) & finish));
  /* verilator lint_on SYNCASYNCNET */

endmodule
