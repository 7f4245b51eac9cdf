package mdp_gate_pkg;

  // SLOTS
  // Every gate has one slot: the matrix rows, the CAM rows, then the read and write gates by copy and macro.
  // The cell models report here, so the package stands alone and leaves room for the largest LQ size.
  localparam int ROWS = 80;
  localparam int COPIES = 4;
  localparam int MACROS = 4;
  localparam int MATRIX_BASE = 0;
  localparam int CAM_BASE = ROWS;
  localparam int READ_BASE = 2 * ROWS;
  localparam int WRITE_BASE = READ_BASE + COPIES * MACROS;
  localparam int GATES = WRITE_BASE + COPIES * MACROS;
  localparam int MACRO_COUNT = COPIES * MACROS;

  // REPORTS OF THE MONITORS
  // Every count starts from an initialiser, since sign-off fills uninitialised bench variables.
  int        gate_monitors [GATES] = '{default: 0};
  int        gate_openings [GATES] = '{default: 0};     // rising edges of GCLK not yet taken by the bench
  logic      gate_enable [GATES];                        // ENA as it stands
  int        macro_monitors [MACRO_COUNT] = '{default: 0};
  logic      macro_read_enable [MACRO_COUNT];
  logic      macro_write_enable [MACRO_COUNT];
  int        macro_read_clocks [MACRO_COUNT] = '{default: 0};    // rising edges of rclk not yet taken
  int        macro_write_clocks [MACRO_COUNT] = '{default: 0};
  logic      macro_read_at_clock [MACRO_COUNT];                  // ren_in at the last rclk edge
  logic      macro_write_at_clock [MACRO_COUNT];
  string     strays [$];                 // monitors on a cell that is no known gate or macro

  function automatic string gate_name(int slot);
    if (slot < CAM_BASE) return $sformatf("matrix row gate %0d", slot - MATRIX_BASE);
    if (slot < READ_BASE) return $sformatf("CAM row gate %0d", slot - CAM_BASE);
    if (slot < WRITE_BASE)
      return $sformatf("read gate of copy %0d macro %0d", (slot - READ_BASE) / MACROS, (slot - READ_BASE) % MACROS);
    return $sformatf("write gate of copy %0d macro %0d", (slot - WRITE_BASE) / MACROS, (slot - WRITE_BASE) % MACROS);
  endfunction

  function automatic string macro_name(int index);
    return $sformatf("macro %0d of copy %0d", index % MACROS, index / MACROS);
  endfunction

  // PATH PARSING
  // The RTL gives a hierarchical path, a flat netlist one escaped name with the same dots, which a
  // simulator may print with its backslash and closing space. Both are cut into the same names.
  function automatic void split_path(string path, ref string names [$]);
    string name = "";
    names.delete();
    for (int i = 0; i < path.len(); i++) begin
      byte c = path.getc(i);
      if (c == "." || c == "/") begin
        names.push_back(name);
        name = "";
      end
      else if (c != "\\" && c != " ") begin
        name = {name, string'(c)};
      end
    end
    names.push_back(name);
  endfunction

  // Index of a name such as g_row[11] with the given stem, -1 if it has another form. The first name
  // under the top may carry a prefix from a flattening tool (u_g_copy[0] for g_copy[0]), so only the
  // end of a name has to match.
  function automatic int indexed(string name, string stem);
    int open = -1;
    int value = 0;
    for (int i = name.len() - 1; i >= 0 && open < 0; i--)
      if (name.getc(i) == "[") open = i;
    if (open < stem.len() || name.getc(name.len() - 1) != "]" || open + 2 > name.len() - 1) return -1;
    if (!ends_with(name.substr(0, open - 1), stem)) return -1;
    for (int i = open + 1; i < name.len() - 1; i++) begin
      byte c = name.getc(i);
      if (c < "0" || c > "9") return -1;
      value = value * 10 + int'(c) - int'("0");
    end
    return value;
  endfunction

  function automatic bit ends_with(string name, string tail);
    if (name.len() < tail.len()) return 1'b0;
    return name.substr(name.len() - tail.len(), name.len() - 1) == tail;
  endfunction

  // The names from the end: the cell itself, then the units above it.
  function automatic string from_end(ref string names [$], input int back);
    return (names.size() > back) ? names[names.size() - 1 - back] : "";
  endfunction

  function automatic int table_index(ref string names [$], input int back);
    int copy = indexed(from_end(names, back), "g_copy");
    int macro = indexed(from_end(names, back - 2), "g_macro");
    if (from_end(names, back - 1) != "u_table" || from_end(names, back - 3) != "u_sram") return -1;
    if (copy < 0 || copy >= COPIES || macro < 0 || macro >= MACROS) return -1;
    return copy * MACROS + macro;
  endfunction

  function automatic int gate_slot(string path);
    string names [$];
    int row;
    int index;
    split_path(path, names);
    if (from_end(names, 0) != "u_icg") return -1;
    if (from_end(names, 1) == "u_clock_gate") begin
      row = indexed(from_end(names, 2), "g_row");
      if (row < 0 || row >= ROWS) return -1;
      if (ends_with(from_end(names, 3), "u_matrix")) return MATRIX_BASE + row;
      if (ends_with(from_end(names, 3), "u_cam")) return CAM_BASE + row;
      return -1;
    end
    index = table_index(names, 5);
    if (index < 0) return -1;
    if (from_end(names, 1) == "u_read_gate") return READ_BASE + index;
    if (from_end(names, 1) == "u_write_gate") return WRITE_BASE + index;
    return -1;
  endfunction

  function automatic int macro_slot(string path);
    string names [$];
    split_path(path, names);
    if (from_end(names, 0) != "u_ram") return -1;
    return table_index(names, 4);
  endfunction

  // CALLS FROM THE CELL MODELS
  function automatic int enlist_gate(string path);
    int slot = gate_slot(path);
    if (slot < 0) strays.push_back(path);
    else gate_monitors[slot]++;
    return slot;
  endfunction

  function automatic int enlist_macro(string path);
    int index = macro_slot(path);
    if (index < 0) strays.push_back(path);
    else macro_monitors[index]++;
    return index;
  endfunction

  function automatic void gate_level(int slot, logic enable);
    if (slot >= 0) gate_enable[slot] = enable;
  endfunction

  function automatic void gate_opened(int slot);
    if (slot >= 0) gate_openings[slot]++;
  endfunction

  function automatic void macro_levels(int index, logic read_enable, logic write_enable);
    if (index < 0) return;
    macro_read_enable[index] = read_enable;
    macro_write_enable[index] = write_enable;
  endfunction

  function automatic void macro_read_clock(int index, logic read_enable);
    if (index < 0) return;
    macro_read_clocks[index]++;
    macro_read_at_clock[index] = read_enable;
  endfunction

  function automatic void macro_write_clock(int index, logic write_enable);
    if (index < 0) return;
    macro_write_clocks[index]++;
    macro_write_at_clock[index] = write_enable;
  endfunction

  // CENSUS
  // Counts of reporting cells by kind, and the gates or macros that report not exactly once. A build that
  // simulates the clock gate cells as logic has no gate reports at all, and then only the macros count.
  function automatic int gate_reports();
    int total = 0;
    for (int slot = 0; slot < GATES; slot++) total += gate_monitors[slot];
    return total;
  endfunction

  function automatic string census(int rows, bit gates_expected, output bit complete);
    int found [5] = '{0, 0, 0, 0, 0};
    string wrong [$];
    string listed = "";
    for (int slot = 0; slot < GATES; slot++) begin
      int kind = (slot < CAM_BASE) ? 0 : (slot < READ_BASE) ? 1 : (slot < WRITE_BASE) ? 2 : 3;
      int row = (slot < READ_BASE) ? slot % ROWS : 0;
      int expected = (gates_expected && row < rows) ? 1 : 0;
      found[kind] += gate_monitors[slot];
      if (gate_monitors[slot] != expected)
        wrong.push_back($sformatf("%s %0d times", gate_name(slot), gate_monitors[slot]));
    end
    for (int index = 0; index < MACRO_COUNT; index++) begin
      found[4] += macro_monitors[index];
      if (macro_monitors[index] != 1) wrong.push_back($sformatf("%s %0d times", macro_name(index), macro_monitors[index]));
    end
    foreach (strays[i]) wrong.push_back({"unknown cell ", strays[i]});
    complete = (wrong.size() == 0);
    for (int i = 0; i < wrong.size() && i < 4; i++) listed = {listed, ", ", wrong[i]};
    if (wrong.size() > 4) listed = {listed, $sformatf(" and %0d more", wrong.size() - 4)};
    return $sformatf("%0d matrix row gates, %0d CAM row gates, %0d read gates, %0d write gates and %0d macros%s",
                     found[0], found[1], found[2], found[3], found[4], listed);
  endfunction

endpackage
