// Status word store and merge on out0, and the output registers of all four lanes.
module rmc_top_status
  import rmc_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // TAGS
  input  logic             tag_open,
  input  logic [1:0]       open_tag,

  // END-OF-SYMBOL TRANSFERS
  input  logic [3:0]       end_arrived,
  input  logic [3:0]       end_eos,
  input  logic [3:0][1:0]  end_tag,
  input  logic [3:0][11:0] end_rows_dropped,
  input  logic [3:0]       end_cut_short,
  input  logic [3:0]       end_symbol_dropped,

  // KERNEL
  input  logic             kernel_valid,
  input  logic [1:0]       kernel_tag,
  input  logic [7:0]       kernel_status,

  // CONFIGURATION ERROR
  input  logic             cfg_error,
  output logic             error_clear,

  // LANE OUTPUTS
  input  logic [3:0]       lane_valid,
  input  logic [3:0]       lane_sos,
  input  logic [3:0][1:0]  lane_tag,
  input  logic [3:0]       lane_uncorrected,
  input  logic [3:0][31:0] lane_bin,

  // OUTPUT PORTS
  output logic [3:0]       out_valid,
  output logic [3:0]       out_sos,
  output logic [3:0][31:0] out_bin
);

  localparam logic [11:0] LAST_BIN = 12'(BINS - 1);

  // LANE STARTS
  // The store keeps its own copy of each start, so that out_sos drives only its port.
  logic [3:0]      start_q;
  logic [3:0][1:0] start_tag_q;
  logic [3:0]      start_uncorrected_q;

  always_ff @(posedge clk)
    if (!reset_n)
      start_q <= '0;
    else
      start_q <= lane_valid & lane_sos;

  always_ff @(posedge clk) begin
    start_tag_q <= lane_tag;
    start_uncorrected_q <= lane_uncorrected;
  end

  // END FIELDS
  logic [3:0][6:0] end_rows;

  always_comb begin
    for (int n = 0; n < 4; n++)
      end_rows[n] = end_rows_dropped[n][11:7] != '0 ? 7'h7f : end_rows_dropped[n][6:0];
  end

  // TAG CLEAR
  // The store takes its reset through these registers too, one cycle late, to keep the reset tree off its enables.
  logic [3:0] clear_q;    // tags that opened in the previous cycle

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++)
      clear_q[t] <= !reset_n || (tag_open && open_tag == 2'(t));
  end

  // STORE
  // Entries are indexed [tag][lane] and cleared when their tag opens again.
  // The clear wins over a late transfer of the tag's previous use in the same cycle.
  logic [3:0][3:0]      end_seen_q;
  logic [3:0][3:0]      end_faulty_q;       // cut short or dropped
  logic [3:0][3:0][6:0] end_rows_q;         // rows dropped, saturated
  logic [3:0][3:0]      started_q;
  logic [3:0][3:0]      uncorrected_q;
  logic [3:0][7:0]      kernel_status_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (clear_q[t]) begin
        end_seen_q[t] <= '0;
        end_faulty_q[t] <= '0;
        end_rows_q[t] <= '0;
        started_q[t] <= '0;
        uncorrected_q[t] <= '0;
        kernel_status_q[t] <= '0;
      end else begin
        for (int n = 0; n < 4; n++) begin
          if (end_arrived[n] && end_eos[n] && end_tag[n] == 2'(t)) begin
            end_seen_q[t][n] <= 1'b1;
            end_faulty_q[t][n] <= end_cut_short[n] || end_symbol_dropped[n];
            end_rows_q[t][n] <= end_rows[n];
          end
          if (start_q[n] && start_tag_q[n] == 2'(t)) begin
            started_q[t][n] <= 1'b1;
            uncorrected_q[t][n] <= start_uncorrected_q[n];
          end
        end
        if (kernel_valid && kernel_tag == 2'(t))
          kernel_status_q[t] <= kernel_status;
      end
    end
  end

  // LANE 0 SYMBOL
  logic        lane0_inside_q;
  logic [11:0] lane0_next_bin_q;
  logic        lane0_final_q;      // the next bin is bin 4095
  logic [1:0]  status_tag_q;
  logic        last_bin;

  assign last_bin = lane_valid[0] && !lane_sos[0] && lane0_inside_q && lane0_final_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane0_inside_q <= 1'b0;
      lane0_next_bin_q <= '0;
      lane0_final_q <= 1'b0;
    end else if (lane_valid[0] && lane_sos[0]) begin
      lane0_inside_q <= 1'b1;
      lane0_next_bin_q <= 12'd1;
      lane0_final_q <= 1'b0;
    end else if (lane_valid[0] && lane0_inside_q) begin
      lane0_inside_q <= !lane0_final_q;
      lane0_next_bin_q <= lane0_next_bin_q + 12'd1;
      lane0_final_q <= lane0_next_bin_q == LAST_BIN - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid[0] && lane_sos[0])
      status_tag_q <= lane_tag[0];
  end

  // SELECTION
  logic [1:0]      select_tag_q;
  logic [3:0]      select_seen_q;
  logic [3:0]      select_faulty_q;
  logic [3:0][6:0] select_rows_q;
  logic [3:0]      select_started_q;
  logic [3:0]      select_uncorrected_q;
  logic [7:0]      select_kernel_q;

  always_ff @(posedge clk) begin
    select_tag_q <= status_tag_q;
    select_seen_q <= end_seen_q[status_tag_q];
    select_faulty_q <= end_faulty_q[status_tag_q];
    select_rows_q <= end_rows_q[status_tag_q];
    select_started_q <= started_q[status_tag_q];
    select_uncorrected_q <= uncorrected_q[status_tag_q];
    select_kernel_q <= kernel_status_q[status_tag_q];
  end

  // STATUS WORD
  // The word is held from the cycle after lane 0's last bin until it is sent, because the next symbol can start meanwhile.
  logic [3:0]  rows_flag;
  logic [8:0]  rows_total;
  logic [6:0]  rows_field;
  logic [21:0] status_fields_q;    // tag, lane flags and kernel status
  logic [6:0]  status_rows_q;
  logic        pending_q;
  logic        send;

  always_comb begin
    for (int n = 0; n < 4; n++)
      rows_flag[n] = select_rows_q[n] != '0;
  end

  assign rows_total = 9'(select_rows_q[0]) + 9'(select_rows_q[1]) + 9'(select_rows_q[2]) + 9'(select_rows_q[3]);
  assign rows_field = rows_total[8:7] != '0 ? 7'h7f : rows_total[6:0];

  always_ff @(posedge clk) begin
    if (!pending_q) begin
      status_fields_q <= {select_tag_q,
                          ~select_started_q | select_uncorrected_q,
                          rows_flag,
                          ~select_seen_q | select_faulty_q,
                          select_kernel_q};
      status_rows_q <= rows_field;
    end
  end

  // OUTPUT REGISTERS
  // A lane 0 bin wins over the status word, which waits for the next free cycle.
  assign send = pending_q && !lane_valid[0];
  assign error_clear = send;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_q <= 1'b0;
      out_valid <= '0;
      out_sos <= '0;
    end else begin
      pending_q <= last_bin || (pending_q && lane_valid[0]);
      out_valid <= {lane_valid[3:1], lane_valid[0] || send};
      out_sos <= lane_valid & lane_sos;
    end
  end

  always_ff @(posedge clk) begin
    out_bin[3:1] <= lane_bin[3:1];
    out_bin[0] <= lane_valid[0] ? lane_bin[0] : {TYPE_CONFIG, status_fields_q, cfg_error, status_rows_q};
  end

endmodule
