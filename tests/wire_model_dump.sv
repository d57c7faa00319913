// Reference model dump for the wire-format cross-check
`timescale 1ns / 1ps
module wire_model_dump;
  import laburnum_tb_pkg::*;

  // Run the model on one case file and print its bytes
  task automatic run_case(string path);
    host_memory memory;
    schema_image schema;
    ref_model model;
    ref_result result;
    expectation outcome;
    string line;
    string keyword;
    string hex;
    string text;
    int file;
    int index;
    bit [31:0] entry;
    bit [63:0] descriptor;
    longint unsigned address;
    longint unsigned pointer;
    int type_index;
    memory = new();
    schema = new();
    model = new(memory);
    pointer = 0;
    type_index = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CASE %s MISSING", path);
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%s", keyword) != 1) begin
        continue;
      end
      if (keyword == "type") begin
        void'($sscanf(line, "type %d %h", index, entry));
        schema.types[index] = entry;
        schema.valid[index] = 1;
      end else if (keyword == "desc") begin
        void'($sscanf(line, "desc %d %h", index, descriptor));
        schema.descriptors[index] = descriptor;
      end else if (keyword == "mem") begin
        void'($sscanf(line, "mem %h %s", address, hex));
        for (int k = 0; k < hex.len() / 2; k++) begin
          memory.write_byte(address + longint'(k), 8'(hex.substr(2 * k, 2 * k + 1).atohex()));
        end
      end else if (keyword == "command") begin
        void'($sscanf(line, "command %h %d", pointer, type_index));
      end
    end
    $fclose(file);

    result = model.encode(schema, make_command(pointer, 8'(type_index), 32'd0));
    outcome = result.primary();
    text = "";
    foreach (outcome.data[k]) begin
      text = {text, $sformatf("%02x", outcome.data[k])};
    end
    $display("CASE %s STATUS %0d BYTES %s", path, outcome.status, text);
  endtask

  initial begin
    string list;
    string path;
    int file;
    if (!$value$plusargs("cases=%s", list)) begin
      $display("ERROR: give the list of cases with +cases=FILE");
      $finish;
    end
    file = $fopen(list, "r");
    while ($fgets(path, file)) begin
      if (path.len() > 1) begin
        run_case(path.substr(0, path.len() - 2));
      end
    end
    $fclose(file);
    $finish;
  end

endmodule
