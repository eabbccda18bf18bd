`timescale 1ns/1ps

// Shifts a pattern into every chain at once and checks what each scan output returns.
module scan_shift_driver #(
  parameter int  CHAINS = 5,
  parameter real PERIOD = 10.0,          // ns
  parameter int  SPARE_CYCLES = 320      // shifts past the longest chain
) (
  output logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Less than this many matching bits never counts as a match.
  localparam int MIN_OVERLAP = 64;

  int    length [CHAINS];
  bit    inverted [CHAINS];
  string clock_name [CHAINS];
  string fault [CHAINS];
  string level_fault;
  int    cycles;

  // Partition chains expected on each chain, nearest the scan input first
  int    place_chain [$];
  string place_instance [$];
  int    place_index [$];
  int    place_length [$];
  int    place_after [$];              // flops between the partition chain and the scan output
  bit    place_inverted [$];

  // SHIFT CLOCK
  // Every clock of the block runs from this one, in phase.
  initial shift_clk = 1'b0;
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // CHAIN TABLE
  // +chains names the table written by scripts/scan_chains.py. The driver reads its chain,
  // expect and fault lines and skips the rest.
  function automatic string rest_of(string line, int words);
    int index;
    index = 0;
    for (int word = 0; word < words; word++) begin
      while (index < line.len() && line[index] == " ") index++;
      while (index < line.len() && line[index] != " ") index++;
    end
    while (index < line.len() && line[index] == " ") index++;
    if (index >= line.len()) return "";
    return line.substr(index, line.len() - 1 - ((line[line.len() - 1] == "\n") ? 1 : 0));
  endfunction

  initial begin
    string path;
    string line;
    string kind;
    string where;
    string name;
    int    file;
    int    chain;
    int    index;
    int    flops;
    int    after;
    int    invert;
    int    longest;
    bit    listed [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    level_fault = "";
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", kind) != 1) continue;
      case (kind)
        "chain": begin
          if ($sscanf(line, "%s %d %s %d %d", kind, chain, name, flops, invert) != 5
              || chain < 0 || chain >= CHAINS || listed[chain] || flops < 1)
            $fatal(1, "%s: cannot read '%s'", path, line);
          listed[chain] = 1'b1;
          length[chain] = flops;
          inverted[chain] = invert != 0;
          clock_name[chain] = name;
        end
        "expect": begin
          if ($sscanf(line, "%s %d %s %d %d %d %d", kind, chain, name, index, flops, after, invert) != 7
              || chain < 0 || chain >= CHAINS || flops < 1 || after < 0)
            $fatal(1, "%s: cannot read '%s'", path, line);
          place_chain.push_back(chain);
          place_instance.push_back(name);
          place_index.push_back(index);
          place_length.push_back(flops);
          place_after.push_back(after);
          place_inverted.push_back(invert != 0);
        end
        "fault": begin
          if ($sscanf(line, "%s %s", kind, where) != 2) $fatal(1, "%s: cannot read '%s'", path, line);
          if (where == "-") begin
            level_fault = {level_fault, (level_fault == "") ? "" : "; ", rest_of(line, 2)};
          end else begin
            chain = where.atoi();
            if (chain < 0 || chain >= CHAINS) $fatal(1, "%s: cannot read '%s'", path, line);
            fault[chain] = {fault[chain], (fault[chain] == "") ? "" : "; ", rest_of(line, 2)};
          end
        end
        "design", "port", "segment": ;
        default: $fatal(1, "%s: cannot read '%s'", path, line);
      endcase
    end
    $fclose(file);

    longest = 0;
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) $fatal(1, "%s has no chain %0d", path, chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + SPARE_CYCLES;
  end

  // PATTERN
  // A 0011 header, then a maximal-length 31-bit sequence of its own for each chain, so a
  // chain that picks up a neighbour's data fails as well.
  logic [30:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain, int cycle);
    logic bit_out;
    if (cycle < 4) return (cycle >= 2);
    bit_out = lfsr[chain][30];
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
    return bit_out;
  endfunction

  // SHIFT
  // The outputs are sampled and the next bits driven a quarter period before the rising edge,
  // after the falling one. A chain then delays its pattern by exactly one cycle for each flop,
  // the falling-edge flops that lead a chain included.
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  initial begin
    logic [CHAINS-1:0] word;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h01000193;
    end
    @(posedge shift_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD * 0.75);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        word[chain] = next_bit(chain, cycle);
      end
      scan_in = word;
      sent.push_back(word);
      @(posedge shift_clk);
    end
    judge();
    $finish;
  end

  // PARTITION CHAIN ORDER
  // A partition model chain starts out holding its mark. With d flops after it, the first
  // sample (taken after one shift edge) shows the bit d places up the chain, so mark bit i
  // appears at sample d - 1 + i. Returns the number of bits that differ.
  function automatic int mark_errors(int chain, int after, int flops, string block, int index, bit invert);
    logic [30:0] mark;
    int          errors;
    mark = scan_mark::seed(block, index);
    errors = 0;
    for (int bit_index = 0; bit_index < flops; bit_index++) begin
      int sample;
      sample = after - 1 + bit_index;
      if (sample >= 0 && sample < cycles && seen[sample][chain] !== (mark[30] ^ invert)) errors++;
      mark = scan_mark::step(mark);
    end
    return errors;
  endfunction

  // Which known partition chain fills a place, when the expected one does not.
  function automatic string holder(int place);
    for (int other = 0; other < place_chain.size(); other++) begin
      int flops;
      if (other == place) continue;
      flops = (place_length[other] < place_length[place]) ? place_length[other] : place_length[place];
      for (int invert = 0; invert < 2; invert++) begin
        if (mark_errors(place_chain[place], place_after[place], flops, place_instance[other],
                        place_index[other], 1'(invert)) == 0)
          return $sformatf("%s:%0d", place_instance[other], place_index[other]);
      end
    end
    return "no known partition chain";
  endfunction

  // CHECK
  // The delay is found by search rather than assumed, so that a wrong length is reported as
  // such. The polarity is the traced one: each scan flop inverts (QN only), as does any
  // inverter on the way.
  function automatic void judge();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    measured;
      int    unknown;
      int    places;
      int    in_place;
      logic  polarity_seen;
      string verdict;
      string reason;
      string order;

      measured = -1;
      polarity_seen = 1'b0;
      for (int lag = 1; lag + MIN_OVERLAP <= cycles && measured < 0; lag++) begin
        logic polarity;
        bit   match;
        polarity = seen[lag][chain] ^ sent[0][chain];
        match = 1'b1;
        for (int cycle = lag; cycle < cycles && match; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ polarity)) match = 1'b0;
        end
        if (match) begin
          measured = lag;
          polarity_seen = polarity;
        end
      end

      // Unknown bits once the chain has been flushed
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][chain])) unknown++;
      end

      reason = "";
      if (measured < 0) reason = "pattern never returned";
      else if (measured != length[chain]) reason = $sformatf("returned after %0d shifts", measured);
      else if (polarity_seen !== inverted[chain]) reason = "wrong polarity";
      if (unknown > 0) reason = {reason, (reason == "") ? "" : ", ", $sformatf("%0d unknown bits", unknown)};

      places = 0;
      in_place = 0;
      for (int place = 0; place < place_chain.size(); place++) begin
        if (place_chain[place] != chain) continue;
        places++;
        if (mark_errors(chain, place_after[place], place_length[place], place_instance[place],
                        place_index[place], place_inverted[place]) == 0) begin
          in_place++;
        end else begin
          reason = {reason, (reason == "") ? "" : ", ",
                    $sformatf("%s:%0d not in place, %s there", place_instance[place], place_index[place],
                              holder(place))};
        end
      end
      order = (places == 0) ? "-" : $sformatf("%0d of %0d", in_place, places);
      if (fault[chain] != "") reason = {reason, (reason == "") ? "" : ", ", "trace: ", fault[chain]};

      verdict = (reason == "") ? "PASS" : "FAIL";
      if (reason == "") passed++;
      else failed++;

      $display("chain %2d  %-10s  length %6d  measured %6d  %-9s  order %-7s  %s%s", chain, clock_name[chain],
               length[chain], measured, (measured < 0) ? "-" : (polarity_seen ? "inverted" : "true"), order,
               verdict, (reason == "") ? "" : {" (", reason, ")"});
    end
    if (level_fault != "") $display("trace: %s", level_fault);
    $display("shifted %0d cycles of %.1f ns", cycles, PERIOD);
    $display("SCAN %s", (failed == 0 && level_fault == "") ? "PASS" : "FAIL");
    $display("scan: %0d passed, %0d failed", passed, failed);
  endfunction

endmodule
