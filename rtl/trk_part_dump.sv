module trk_part_dump #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       rec_valid,
  input  logic [2*LANES-1:0]     rec_kind,
  input  logic [2*LANES-1:0]     rec_chan,
  input  logic [LANES-1:0]       rec_flag,
  input  logic [108*LANES-1:0]   rec_data,
  output logic [LANES-1:0]       rec_take,
  input  logic                   result_valid,
  input  logic [4:0]             result_tag,
  input  logic                   result_band,
  input  logic [107:0]           result_data,
  output logic                   result_take,
  output logic                   dump_valid,
  input  logic                   dump_ready,
  output logic [63:0]            dump_data,
  output logic                   dump_last
);

  // the replay result is the last source
  localparam int SOURCES = LANES + 1;
  localparam int INDEX   = $clog2(SOURCES);

  // beat 0 header and payload of each source
  logic [SOURCES-1:0] valid;
  logic [9:0]         header  [SOURCES];
  logic [107:0]       payload [SOURCES];

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      valid[s]   = rec_valid[s];
      header[s]  = {rec_kind[2*s +: 2], 2'b00, 3'(s), rec_chan[2*s +: 2],
                    rec_flag[s] & (rec_kind[2*s +: 2] == 2'd1)};
      payload[s] = rec_data[108*s +: 108];
    end
    valid[LANES]   = result_valid;
    header[LANES]  = {2'd3, 2'b00, result_tag, result_band};
    payload[LANES] = result_data;
  end

  // arbitration state
  logic             second;
  logic [53:0]      second_payload;
  logic [INDEX-1:0] granted;
  logic             take;
  logic [INDEX-1:0] take_source;
  logic             found;
  logic [INDEX-1:0] pick;

  always_comb begin
    found = 1'b0;
    pick  = granted;
    for (int step = 1; step <= SOURCES; step++) begin
      int index;
      index = int'(granted) + step;
      if (index >= SOURCES) begin
        index = index - SOURCES;
      end
      if (!found && valid[index]) begin
        found = 1'b1;
        pick  = INDEX'(index);
      end
    end
  end

  // output stage
  // The stream's ready drives the output registers' enable directly, since a
  // registered ready comes a cycle late and a taken beat would be offered
  // twice. A record is taken from its source as its first beat is loaded and
  // its second beat waits here, so the overrun bit it carries is the one of
  // the moment its holding register empties.
  logic advance;

  assign advance = ~dump_valid | dump_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid     <= 1'b0;
      dump_data      <= '0;
      dump_last      <= 1'b0;
      second         <= 1'b0;
      second_payload <= '0;
      granted        <= INDEX'(SOURCES - 1);
      take           <= 1'b0;
      take_source    <= '0;
    end else begin
      take <= 1'b0;
      if (advance) begin
        if (second) begin
          dump_valid <= 1'b1;
          dump_data  <= {10'b0, second_payload};
          dump_last  <= 1'b1;
          second     <= 1'b0;
        end else if (found) begin
          dump_valid     <= 1'b1;
          dump_data      <= {header[pick], payload[pick][107:54]};
          dump_last      <= 1'b0;
          second         <= 1'b1;
          second_payload <= payload[pick][53:0];
          granted        <= pick;
          take           <= 1'b1;
          take_source    <= pick;
        end else begin
          dump_valid <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      rec_take[s] = take & (take_source == INDEX'(s));
    end
  end

  assign result_take = take & (take_source == INDEX'(LANES));

endmodule
