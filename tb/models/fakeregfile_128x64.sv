// Register file model, 128 words of 64 bits

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 128;

  // A read of the word written on the same edge returns old ^ new ^ this pattern
  localparam logic [63:0] COLLISION_PATTERN = 64'h9E37_79B9_7F4A_7C15;

  // With +sram_fault=NAME, bit 13 of word 37 is stuck at 0 in the instance whose path ends
  // with NAME. NAME may be a comma-separated list. March C- finds it in its r1 elements.
  localparam int FAULT_WORD = 37;
  localparam int FAULT_BIT = 13;

  logic [63:0] memory [WORDS];
  logic faulty;
  string fault_list;
  string fault_name;
  int start;
  string raw_path;
  string instance_path;
  int position;
  logic [63:0] stored;
  logic [63:0] merged;

  // Drop every u_ from the start of each level of a path
  // Flattening can prefix a level that already starts with u_ (u_u_tag_store).
  function automatic string without_unit_prefix(input string path);
    string result;
    int index;
    logic level_start;
    result = "";
    index = 0;
    level_start = 1'b1;
    while (index < path.len()) begin
      if (level_start && index + 1 < path.len() && path[index] == "u" && path[index + 1] == "_") begin
        index += 2;
      end else begin
        level_start = (path[index] == ".");
        result = $sformatf("%s%c", result, path[index]);
        index++;
      end
    end
    return result;
  endfunction

  // Place the fault named on the command line. Escaped names in a netlist print with a
  // backslash and a trailing space, so both are dropped before the suffix is compared, and a
  // flattened netlist can prefix a name with u_, so that prefix is dropped from every level of
  // both names.
  initial begin
    faulty = 1'b0;
    raw_path = $sformatf("%m");
    instance_path = "";
    for (position = 0; position < raw_path.len(); position++) begin
      if (raw_path[position] != "\\" && raw_path[position] != " ") begin
        instance_path = $sformatf("%s%c", instance_path, raw_path[position]);
      end
    end
    instance_path = without_unit_prefix(instance_path);
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      start = 0;
      for (position = 0; position <= fault_list.len(); position++) begin
        if (position == fault_list.len() || fault_list[position] == ",") begin
          fault_name = without_unit_prefix(fault_list.substr(start, position - 1));
          start = position + 1;
          if (fault_name.len() > 0 && fault_name.len() <= instance_path.len()) begin
            if (instance_path.substr(instance_path.len() - fault_name.len(),
                                     instance_path.len() - 1) == fault_name) begin
              faulty = 1'b1;
            end
          end
        end
      end
      if (faulty) begin
        $display("fakeregfile_128x64: word %0d bit %0d stuck at 0 in %s", FAULT_WORD, FAULT_BIT,
                 instance_path);
      end
    end
  end

  // Read the addressed word through the fault
  always_comb begin
    stored = memory[raddr_in];
    if (faulty && raddr_in == 7'(FAULT_WORD)) begin
      stored[FAULT_BIT] = 1'b0;
    end
  end

  // Build the word after a masked write
  assign merged = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Read port
  always_ff @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wen_in === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= stored ^ merged ^ COLLISION_PATTERN;
      end else begin
        rdata_out <= stored;
      end
    end
  end

  // Write port, where an unknown control spoils every word
  always_ff @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int i = 0; i < WORDS; i++) begin
        memory[i] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= merged;
    end
  end

endmodule
