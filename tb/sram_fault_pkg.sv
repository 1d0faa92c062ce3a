// SRAM fault injection

package sram_fault_pkg;

  localparam int MACROS = 14;
  localparam int TAG_MACRO = 0;
  localparam int DATA_MACRO = 4;
  localparam int SPARE_DATA_MACRO = 12;
  localparam int SPARE_CHECK_MACRO = 13;
  localparam int ROWS = 2048;

  typedef struct {
    int           macro;
    int           row;
    logic [255:0] mask;
  } flip_t;

  // Stuck cells: whole columns, and single cells keyed by macro and row
  logic [255:0] column_mask [MACROS] = '{default: '0};
  logic [255:0] column_value [MACROS] = '{default: '0};
  logic [255:0] cell_mask [int];
  logic [255:0] cell_value [int];

  // One-shot flips, taken by the model at its next clock edge
  flip_t flip_queue [$];
  int    flips_pending [MACROS] = '{default: 0};
  int    flips_applied = 0;

  // Access record, for checks on allocation and patrol activity
  bit [ROWS-1:0] written [MACROS] = '{default: '0};
  int            write_count [MACROS] = '{default: 0};
  int            read_count [MACROS] = '{default: 0};

  function automatic int cell_key(int macro, int row);
    return macro * ROWS + row;
  endfunction

  function automatic void clear();
    for (int m = 0; m < MACROS; m++) begin
      column_mask[m] = '0;
      column_value[m] = '0;
      flips_pending[m] = 0;
    end
    cell_mask.delete();
    cell_value.delete();
    flip_queue.delete();
    flips_applied = 0;
    clear_activity();
  endfunction

  function automatic void clear_activity();
    for (int m = 0; m < MACROS; m++) begin
      written[m] = '0;
      write_count[m] = 0;
      read_count[m] = 0;
    end
  endfunction

  // Hold one bit at a value; a negative row sticks the whole column
  function automatic void stick(int macro, int row, int bit_index, bit value);
    logic [255:0] one;
    int key;
    one = '0;
    one[bit_index] = 1'b1;
    if (row < 0) begin
      column_mask[macro] |= one;
      if (value) column_value[macro] |= one;
      else column_value[macro] &= ~one;
    end else begin
      key = cell_key(macro, row);
      if (!cell_mask.exists(key)) begin
        cell_mask[key] = '0;
        cell_value[key] = '0;
      end
      cell_mask[key] |= one;
      if (value) cell_value[key] |= one;
      else cell_value[key] &= ~one;
    end
  endfunction

  function automatic void unstick_all();
    for (int m = 0; m < MACROS; m++) begin
      column_mask[m] = '0;
      column_value[m] = '0;
    end
    cell_mask.delete();
    cell_value.delete();
  endfunction

  function automatic void flip(int macro, int row, logic [255:0] mask);
    flip_t entry;
    entry.macro = macro;
    entry.row = row;
    entry.mask = mask;
    flip_queue.push_back(entry);
    flips_pending[macro]++;
  endfunction

  // Take the next flip aimed at this macro
  function automatic bit next_flip(int macro, output int row, output logic [255:0] mask);
    for (int i = 0; i < flip_queue.size(); i++) begin
      if (flip_queue[i].macro == macro) begin
        row = flip_queue[i].row;
        mask = flip_queue[i].mask;
        flip_queue.delete(i);
        flips_pending[macro]--;
        flips_applied++;
        return 1'b1;
      end
    end
    row = 0;
    mask = '0;
    return 1'b0;
  endfunction

  function automatic logic [255:0] read_word(int macro, int row, logic [255:0] stored);
    logic [255:0] word;
    int key;
    read_count[macro]++;
    word = (stored & ~column_mask[macro]) | (column_value[macro] & column_mask[macro]);
    key = cell_key(macro, row);
    if (cell_mask.exists(key))
      word = (word & ~cell_mask[key]) | (cell_value[key] & cell_mask[key]);
    return word;
  endfunction

  function automatic void note_write(int macro, int row);
    written[macro][row] = 1'b1;
    write_count[macro]++;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Find the macro from the wrapper instance name in the model's path
  function automatic int macro_index(string path);
    if (contains(path, "u_spare_data_sram")) return SPARE_DATA_MACRO;
    if (contains(path, "u_spare_check_sram")) return SPARE_CHECK_MACRO;
    for (int m = 0; m < 4; m++)
      if (contains(path, $sformatf("u_tag_sram_%0d", m))) return TAG_MACRO + m;
    for (int k = 0; k < 8; k++)
      if (contains(path, $sformatf("u_data_sram_%0d", k))) return DATA_MACRO + k;
    $display("BENCH FAIL: SRAM model %s matches no wrapper instance", path);
    $finish;
    return 0;
  endfunction

endpackage
