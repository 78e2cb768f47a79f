// East column: response crossbar and east output registers.
module hmb_east (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,

  // Bank outputs, DR stage
  input  logic [3:0]        out_valid,
  input  logic [3:0][1:0]   out_port,
  input  logic [3:0]        out_write,
  input  logic [3:0]        out_error,
  input  logic [3:0][3:0]   out_tag,
  input  logic [3:0][127:0] out_rdata,

  // East response ports
  output logic [3:0]        rsp_valid,
  output logic [3:0]        rsp_write,
  output logic [3:0]        rsp_error,
  output logic [3:0][3:0]   rsp_tag,
  output logic [3:0][127:0] rsp_rdata
);

  logic [3:0][3:0] select;       // [port][bank]
  logic [3:0][3:0] data_select;  // [port][bank], read data without error

  for (genvar p = 0; p < 4; p++) begin : g_select
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign select[p][b]      = out_valid[b] & (out_port[b] == 2'(p));
      assign data_select[p][b] = select[p][b] & ~out_write[b] & ~out_error[b];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic         write_next;
    logic         error_next;
    logic [3:0]   tag_next;
    logic [127:0] rdata_next;
    logic         valid_q;
    logic         write_q;
    logic         error_q;
    logic [3:0]   tag_q;
    logic [127:0] rdata_q;
    logic         rdata_loaded_q;  // rdata_q is not zero
    logic         gated_clk;

    // RESPONSE SELECT
    // The response mask allows at most one bank per port in a cycle.
    assign write_next = |(select[p] & out_write);
    assign error_next = |(select[p] & out_error);
    assign tag_next   = ({4{select[p][0]}} & out_tag[0])
                      | ({4{select[p][1]}} & out_tag[1])
                      | ({4{select[p][2]}} & out_tag[2])
                      | ({4{select[p][3]}} & out_tag[3]);
    assign rdata_next = ({128{data_select[p][0]}} & out_rdata[0])
                      | ({128{data_select[p][1]}} & out_rdata[1])
                      | ({128{data_select[p][2]}} & out_rdata[2])
                      | ({128{data_select[p][3]}} & out_rdata[3]);

    // OUTPUT REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        write_q <= 1'b0;
        error_q <= 1'b0;
        tag_q   <= '0;
      end else begin
        valid_q <= |select[p];
        write_q <= write_next;
        error_q <= error_next;
        tag_q   <= tag_next;
      end
    end

    // Read data is clocked only to load a read or to return to zero after one.
    // The flag resets to one so that the first clock in reset clears the data.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rdata_loaded_q <= 1'b1;
      end else begin
        rdata_loaded_q <= |data_select[p];
      end
    end

    hmb_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (rdata_loaded_q | (|data_select[p])),
      .test_enable (test_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      rdata_q <= rdata_next;
    end

    assign rsp_valid[p] = valid_q;
    assign rsp_write[p] = write_q;
    assign rsp_error[p] = error_q;
    assign rsp_tag[p]   = tag_q;
    assign rsp_rdata[p] = rdata_q;
  end

endmodule
