// Channel registers, chain stations and port A of the coefficient table.
// An access on the down chain whose channel matches ch_id is carried out here:
// register reads answer on the up chain in the next cycle, coefficient reads
// four cycles later. A coefficient write or update reads the entry on port A
// and writes the whole word back three cycles later. After a core reset port A
// clears the table, one entry a cycle, and coefficient accesses are ignored
// (reads answer 0) until it ends. The configuration registers and the port A
// registers are clocked only in the cycles that can load them.
module alc_channel_regs #(
  parameter int BINS = alc_pkg::DETECTOR_BINS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         ch_id,

  input  logic               dn_in_valid,
  input  logic [1:0]         dn_in_op,
  input  logic [1:0]         dn_in_ch,
  input  logic [9:0]         dn_in_addr,
  input  logic [31:0]        dn_in_data,
  input  logic [6:0]         dn_in_tag,
  input  logic               dn_in_cap_en,
  input  logic [1:0]         dn_in_cap_ch,
  output logic               dn_out_valid,
  output logic [1:0]         dn_out_op,
  output logic [1:0]         dn_out_ch,
  output logic [9:0]         dn_out_addr,
  output logic [31:0]        dn_out_data,
  output logic [6:0]         dn_out_tag,
  output logic               dn_out_cap_en,
  output logic [1:0]         dn_out_cap_ch,

  input  logic               up_in_cap_valid,
  input  logic               up_in_cap_mark,
  input  logic [23:0]        up_in_cap_ref,
  input  logic [23:0]        up_in_cap_fb,
  input  logic [7:0]         up_in_cap_step,
  input  logic               up_in_rsp_valid,
  input  logic [6:0]         up_in_rsp_tag,
  input  logic [15:0]        up_in_rsp_data,
  output logic               up_out_cap_valid,
  output logic               up_out_cap_mark,
  output logic [23:0]        up_out_cap_ref,
  output logic [23:0]        up_out_cap_fb,
  output logic [7:0]         up_out_cap_step,
  output logic               up_out_rsp_valid,
  output logic [6:0]         up_out_rsp_tag,
  output logic [15:0]        up_out_rsp_data,

  input  logic               pair_valid,
  input  logic               pair_mark,
  input  logic [23:0]        pair_ref,
  input  logic [23:0]        pair_fb,
  input  logic [7:0]         pair_step,
  output logic               capture_select,

  output logic               loop_enable,
  output logic               manual,
  output logic               det_enable,
  output logic               cancel_enable,
  output logic [7:0]         gain_step,
  output logic [7:0]         step_min,
  output logic [7:0]         step_max,
  output logic [15:0]        setpoint,
  output logic [15:0]        loop_thresh,
  output logic [7:0]         loop_offset,
  output logic [15:0]        det_thresh,
  output logic               integ_clear,
  output logic               clear_busy,

  input  logic               step_load,
  input  logic [7:0]         step_next,
  input  logic [15:0]        frame_power,
  input  logic [16*BINS-1:0] bin_power,
  input  logic [7:0]         loop_delay,
  input  logic               delay_fault,
  input  logic               lane_live,
  input  logic               lane_aligned,
  input  logic               loop_frozen,
  input  logic               lane_error,

  output logic               table_en,
  output logic               table_we,
  output logic [7:0]         table_addr,
  output logic [31:0]        table_wdata,
  input  logic [31:0]        table_rdata
);

  import alc_pkg::OP_READ;
  import alc_pkg::OP_WRITE;
  import alc_pkg::OP_UPDATE;
  import alc_pkg::UNITY_STEP;

  logic        dn_valid;
  logic [1:0]  dn_op;
  logic [1:0]  dn_ch;
  logic [9:0]  dn_addr;
  logic [31:0] dn_data;
  logic [6:0]  dn_tag;
  logic        dn_cap_en;
  logic [1:0]  dn_cap_ch;

  logic        up_cap_valid;
  logic        up_cap_mark;
  logic [23:0] up_cap_ref;
  logic [23:0] up_cap_fb;
  logic [7:0]  up_cap_step;
  logic        up_rsp_valid;
  logic [6:0]  up_rsp_tag;
  logic [15:0] up_rsp_data;

  logic        access;
  logic        table_space;
  logic        register_read;
  logic        register_write;
  logic        table_read;
  logic        table_write;
  logic        table_update;
  logic [15:0] read_value;
  logic [15:0] lane_errors;
  logic [15:0] errors_base;
  logic [7:0]  clear_addr;
  logic [2:0]  pending;
  logic        pending_modify;
  logic        pending_update;
  logic        pending_part;
  logic [6:0]  pending_tag;
  logic [15:0] table_part;
  logic [16:0] sum_real;
  logic [16:0] sum_imag;
  logic [15:0] sat_real;
  logic [15:0] sat_imag;
  logic [31:0] modified;
  logic        own_rsp_valid;
  logic [6:0]  own_rsp_tag;
  logic [15:0] own_rsp_data;
  logic        config_load;
  logic        config_clk;
  logic        port_load;
  logic        port_clk;

  // Down chain input register and pass-through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_op <= '0;
      dn_ch <= '0;
      dn_addr <= '0;
      dn_data <= '0;
      dn_tag <= '0;
      dn_cap_en <= 1'b0;
      dn_cap_ch <= '0;
      dn_out_valid <= 1'b0;
      dn_out_op <= '0;
      dn_out_ch <= '0;
      dn_out_addr <= '0;
      dn_out_data <= '0;
      dn_out_tag <= '0;
      dn_out_cap_en <= 1'b0;
      dn_out_cap_ch <= '0;
    end else begin
      dn_valid <= dn_in_valid;
      dn_op <= dn_in_op;
      dn_ch <= dn_in_ch;
      dn_addr <= dn_in_addr;
      dn_data <= dn_in_data;
      dn_tag <= dn_in_tag;
      dn_cap_en <= dn_in_cap_en;
      dn_cap_ch <= dn_in_cap_ch;
      dn_out_valid <= dn_valid;
      dn_out_op <= dn_op;
      dn_out_ch <= dn_ch;
      dn_out_addr <= dn_addr;
      dn_out_data <= dn_data;
      dn_out_tag <= dn_tag;
      dn_out_cap_en <= dn_cap_en;
      dn_out_cap_ch <= dn_cap_ch;
    end
  end

  // Access decode
  assign access = dn_valid && (dn_ch == ch_id);
  assign table_space = dn_addr[9];
  assign register_read = access && (dn_op == OP_READ) && (!table_space || clear_busy);
  assign register_write = access && (dn_op == OP_WRITE) && !table_space;
  assign table_read = access && (dn_op == OP_READ) && table_space && !clear_busy;
  assign table_write = access && (dn_op == OP_WRITE) && table_space && !clear_busy;
  assign table_update = access && (dn_op == OP_UPDATE) && !clear_busy;

  // Register read
  always_comb begin
    read_value = '0;
    if (!table_space) begin
      case (dn_addr[8:0])
        9'h000: read_value = {12'd0, cancel_enable, det_enable, manual, loop_enable};
        9'h001: read_value = {8'd0, gain_step};
        9'h002: read_value = {8'd0, step_min};
        9'h003: read_value = {8'd0, step_max};
        9'h004: read_value = setpoint;
        9'h005: read_value = loop_thresh;
        9'h006: read_value = {8'd0, loop_offset};
        9'h007: read_value = {7'd0, delay_fault, loop_delay};
        9'h008: read_value = det_thresh;
        9'h009: read_value = {11'd0, delay_fault, clear_busy, loop_frozen, lane_aligned, lane_live};
        9'h00A: read_value = frame_power;
        9'h00B: read_value = lane_errors;
        default: read_value = '0;
      endcase
      for (int k = 0; k < BINS; k++) begin
        if (dn_addr[8:0] == 9'(16 + k)) begin
          read_value = bin_power[16*k +: 16];
        end
      end
    end
  end

  // Configuration registers, the gain step and the lane error counter. clear_busy
  // keeps the gate open in reset and during the table clear, because a reset that
  // is already low when a simulation starts has no falling edge and takes effect
  // only on a clock edge.
  assign config_load = register_write || step_load || lane_error || clear_busy;

  alc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  // Register write
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      manual <= 1'b0;
      det_enable <= 1'b0;
      cancel_enable <= 1'b0;
      step_min <= 8'h00;
      step_max <= 8'hFF;
      setpoint <= 16'h1000;
      loop_thresh <= 16'h0400;
      loop_offset <= 8'h00;
      det_thresh <= 16'hFFFF;
    end else if (register_write) begin
      case (dn_addr[8:0])
        9'h000: begin
          loop_enable <= dn_data[0];
          manual <= dn_data[1];
          det_enable <= dn_data[2];
          cancel_enable <= dn_data[3];
        end
        9'h002: step_min <= dn_data[7:0];
        9'h003: step_max <= dn_data[7:0];
        9'h004: setpoint <= dn_data[15:0];
        9'h005: loop_thresh <= dn_data[15:0];
        9'h006: loop_offset <= dn_data[7:0];
        9'h008: det_thresh <= dn_data[15:0];
        default: ;
      endcase
    end
  end

  // Gain step, a configuration write wins over the loop
  // The loop computes step_next from the step of the cycle before step_load, so a write in
  // that cycle, seen here as integ_clear, makes the loop's step stale and it is dropped. The
  // loop checks its mode three cycles before the load, so the load checks it again to keep
  // a CTRL write that leaves automatic mode from being followed by a loop step.
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_step <= UNITY_STEP;
    end else if (register_write && (dn_addr[8:0] == 9'h001)) begin
      gain_step <= dn_data[7:0];
    end else if (step_load && !integ_clear && loop_enable && !manual) begin
      gain_step <= step_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_clear <= 1'b0;
    end else begin
      integ_clear <= register_write && (dn_addr[8:0] == 9'h001);
    end
  end

  // Lane error counter
  // An increment in the cycle of a write counts from the written value.
  assign errors_base = (register_write && (dn_addr[8:0] == 9'h00B)) ? dn_data[15:0] : lane_errors;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_errors <= '0;
    end else if (lane_error && (errors_base != 16'hFFFF)) begin
      lane_errors <= errors_base + 16'd1;
    end else begin
      lane_errors <= errors_base;
    end
  end

  // Coefficient update sums
  assign sum_real = {table_rdata[31], table_rdata[31:16]} + {table_wdata[31], table_wdata[31:16]};
  assign sum_imag = {table_rdata[15], table_rdata[15:0]} + {table_wdata[15], table_wdata[15:0]};

  always_comb begin
    if (sum_real[16] != sum_real[15]) begin
      sat_real = sum_real[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      sat_real = sum_real[15:0];
    end
  end

  always_comb begin
    if (sum_imag[16] != sum_imag[15]) begin
      sat_imag = sum_imag[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      sat_imag = sum_imag[15:0];
    end
  end

  // Word written back
  always_comb begin
    if (pending_update) begin
      modified = {sat_real, sat_imag};
    end else if (pending_part) begin
      modified = {table_rdata[31:16], table_wdata[15:0]};
    end else begin
      modified = {table_wdata[31:16], table_rdata[15:0]};
    end
  end

  // Coefficient table port A. Every write is a whole word, because the
  // forwarding to port B has no other source for a half that is not written
  // (the macro does not resolve a read that meets a write). A write or an
  // update holds its data in table_wdata during the read. The clear writes the
  // reset value of table_wdata, zero, which nothing can load while it runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      table_en <= 1'b0;
      table_we <= 1'b0;
      pending <= '0;
    end else begin
      pending <= {pending[1:0], table_read || table_write || table_update};
      if (clear_busy) begin
        table_en <= 1'b1;
        table_we <= 1'b1;
        if (clear_addr == 8'd255) begin
          clear_busy <= 1'b0;
        end
      end else if (table_read || table_write || table_update) begin
        table_en <= 1'b1;
        table_we <= 1'b0;
      end else if (pending[2] && pending_modify) begin
        table_en <= 1'b1;
        table_we <= 1'b1;
      end else begin
        table_en <= 1'b0;
        table_we <= 1'b0;
      end
    end
  end

  // Address, data and the access in flight. clear_busy keeps this gate open in
  // reset as well.
  assign port_load = clear_busy || table_read || table_write || table_update || pending[2];

  alc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr <= '0;
      table_addr <= '0;
      table_wdata <= '0;
      pending_modify <= 1'b0;
      pending_update <= 1'b0;
      pending_part <= 1'b0;
      pending_tag <= '0;
    end else begin
      if (clear_busy) begin
        table_addr <= clear_addr;
        clear_addr <= clear_addr + 8'd1;
      end else if (table_read) begin
        table_addr <= dn_addr[8:1];
      end else if (table_write) begin
        table_addr <= dn_addr[8:1];
        table_wdata <= {dn_data[15:0], dn_data[15:0]};
      end else if (table_update) begin
        table_addr <= dn_addr[7:0];
        table_wdata <= dn_data;
      end else if (pending[2] && pending_modify) begin
        table_wdata <= modified;
      end
      if (table_read || table_write || table_update) begin
        pending_modify <= !table_read;
        pending_update <= table_update;
        pending_part <= dn_addr[0];
        pending_tag <= dn_tag;
      end
    end
  end

  assign table_part = pending_part ? table_rdata[15:0] : table_rdata[31:16];

  // Up chain input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_cap_valid <= 1'b0;
      up_cap_mark <= 1'b0;
      up_cap_ref <= '0;
      up_cap_fb <= '0;
      up_cap_step <= '0;
      up_rsp_valid <= 1'b0;
      up_rsp_tag <= '0;
      up_rsp_data <= '0;
    end else begin
      up_cap_valid <= up_in_cap_valid;
      up_cap_mark <= up_in_cap_mark;
      up_cap_ref <= up_in_cap_ref;
      up_cap_fb <= up_in_cap_fb;
      up_cap_step <= up_in_cap_step;
      up_rsp_valid <= up_in_rsp_valid;
      up_rsp_tag <= up_in_rsp_tag;
      up_rsp_data <= up_in_rsp_data;
    end
  end

  // Own response and capture pair
  assign capture_select = dn_cap_en && (dn_cap_ch == ch_id);
  assign own_rsp_valid = register_read || (pending[2] && !pending_modify);
  assign own_rsp_tag = register_read ? dn_tag : pending_tag;
  assign own_rsp_data = register_read ? read_value : table_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_out_cap_valid <= 1'b0;
      up_out_cap_mark <= 1'b0;
      up_out_cap_ref <= '0;
      up_out_cap_fb <= '0;
      up_out_cap_step <= '0;
      up_out_rsp_valid <= 1'b0;
      up_out_rsp_tag <= '0;
      up_out_rsp_data <= '0;
    end else begin
      if (capture_select) begin
        up_out_cap_valid <= pair_valid && !clear_busy;
        up_out_cap_mark <= pair_mark;
        up_out_cap_ref <= pair_ref;
        up_out_cap_fb <= pair_fb;
        up_out_cap_step <= pair_step;
      end else begin
        up_out_cap_valid <= up_cap_valid;
        up_out_cap_mark <= up_cap_mark;
        up_out_cap_ref <= up_cap_ref;
        up_out_cap_fb <= up_cap_fb;
        up_out_cap_step <= up_cap_step;
      end
      if (own_rsp_valid) begin
        up_out_rsp_valid <= 1'b1;
        up_out_rsp_tag <= own_rsp_tag;
        up_out_rsp_data <= own_rsp_data;
      end else begin
        up_out_rsp_valid <= up_rsp_valid;
        up_out_rsp_tag <= up_rsp_tag;
        up_out_rsp_data <= up_rsp_data;
      end
    end
  end

endmodule
