module trk_march #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic              bist_mode,
  input  logic              bist_active,
  output logic              bist_req,
  output logic              bist_we,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_wdata,
  input  logic [DATA_W-1:0] rdata
);

  // element 0 writes zeros upwards, 1 and 2 read and write upwards, 3 and 4
  // downwards, and 5 reads zeros downwards
  logic              running;
  logic [2:0]        element;
  logic              second_op;
  logic [ADDR_W-1:0] address;
  logic              single_op;
  logic              descending;
  logic              word_done;
  logic              element_done;
  logic              last_op;
  logic              read_issued;
  logic [1:0]        read_valid;
  logic [1:0]        read_expect;
  logic              mismatch;
  logic              finished;

  // operation decode
  assign single_op    = element == 3'd0 || element == 3'd5;
  assign descending   = element >= 3'd3;
  assign word_done    = running && (single_op || second_op);
  assign element_done = word_done && (descending ? address == '0 : address == '1);
  assign last_op      = element_done && element == 3'd5;
  assign read_issued  = running && !bist_we;

  assign bist_req   = running;
  assign bist_we    = element == 3'd0 || second_op;
  assign bist_addr  = address;
  assign bist_wdata = {DATA_W{element[0]}};

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
    end else if (start) begin
      running   <= 1'b0;
      element   <= '0;
      second_op <= 1'b0;
      address   <= '0;
    end else if (!running) begin
      running <= bist_mode && bist_active;
    end else begin
      second_op <= !single_op && !second_op;
      if (last_op) begin
        running <= 1'b0;
      end
      if (element_done) begin
        element <= element + 3'd1;
      end
      // element 3 starts on the word where element 2 ended
      if (word_done && !(element_done && element == 3'd2)) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // read compare, two cycles behind the request
  assign mismatch = read_valid[1] && rdata != {DATA_W{read_expect[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid  <= '0;
      read_expect <= '0;
    end else if (start) begin
      read_valid  <= '0;
      read_expect <= '0;
    end else begin
      read_valid  <= {read_valid[0], read_issued};
      read_expect <= {read_expect[0], !element[0]};
    end
  end

  // status
  assign finished = busy && !bist_mode && !bist_active && read_valid == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      fail      <= 1'b0;
      bist_mode <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      fail      <= 1'b0;
      bist_mode <= 1'b1;
    end else begin
      fail <= fail || mismatch;
      if (last_op) begin
        bist_mode <= 1'b0;
      end
      if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
