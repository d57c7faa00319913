// Schema as loaded into the banks and type table
class schema_image;
  bit [63:0] descriptors [1024];
  bit [31:0] types [256];
  bit valid [256];

  function new();
    foreach (descriptors[i]) begin
      descriptors[i] = 0;
    end
    foreach (types[t]) begin
      types[t] = 0;
      valid[t] = 0;
    end
  endfunction

  function schema_image copy();
    schema_image other;
    other = new();
    other.descriptors = descriptors;
    other.types = types;
    other.valid = valid;
    return other;
  endfunction

endclass
