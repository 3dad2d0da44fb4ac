package reset_window_pkg;

  typedef enum int {ALL_PRE, ALL_POST, SEEDED} pattern_t;

  // between capture and close, which enclose one rising edge of clk, an instrumented cell that is not held in reset
  // and sees a clock edge takes its input as it was at capture (pre) or as it is at the edge (post). The cells keep
  // the window in a flag of their own, because reading a package variable at every clock edge slowed the run.
  pattern_t pattern = ALL_POST;
  int unsigned seed = 0;
  event capture;
  event close;

  bit list_cells = 1'b0;
  int unsigned cells_differing = 0;
  int unsigned cells_taking_pre = 0;

  function automatic int unsigned name_key(string name);
    int unsigned hash = 32'h811C_9DC5;
    foreach (name[i]) begin
      hash ^= name[i];
      hash *= 32'h0100_0193;
    end
    return hash;
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value ^= value >> 16;
    value *= 32'h85EB_CA6B;
    value ^= value >> 13;
    value *= 32'hC2B2_AE35;
    value ^= value >> 16;
    return value;
  endfunction

  function automatic bit take_pre(string name);
    int unsigned value;
    case (pattern)
      ALL_PRE: return 1'b1;
      ALL_POST: return 1'b0;
      default: begin
        value = mix(mix(name_key(name)) ^ mix(seed * 32'h9E37_79B9));
        return value[31];
      end
    endcase
  endfunction

  function automatic logic settle(string name, logic pre, logic post);
    bit choice;
    if (pre === post)
      return post;
    choice = take_pre(name);
    cells_differing++;
    cells_taking_pre += choice;
    if (list_cells)
      $display("window cell %s pre %b post %b takes %s", name, pre, post, choice ? "pre" : "post");
    return choice ? pre : post;
  endfunction

  function automatic void clear_counts();
    cells_differing = 0;
    cells_taking_pre = 0;
  endfunction

endpackage
