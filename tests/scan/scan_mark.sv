`timescale 1ns/1ps

// Fill of each partition model chain, so that a chain can be recognized at a top scan output.
package scan_mark;

  // FNV-1a over the instance name, mixed with the chain index
  function automatic logic [30:0] seed(string block, int chain);
    logic [31:0] hash;
    hash = 32'h811c9dc5;
    for (int index = 0; index < block.len(); index++) begin
      hash = (hash ^ 32'(block[index])) * 32'h01000193;
    end
    hash = hash ^ (32'(chain + 1) * 32'h9e3779b9);
    return (hash[30:0] == '0) ? 31'd1 : hash[30:0];
  endfunction

  // Bit i of a mark is bit 30 of the state after i steps
  function automatic logic [30:0] step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

endpackage
