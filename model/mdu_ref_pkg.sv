// Reference model of the mdu streams, range check and program order
package mdu_ref_pkg;

  import mdu_pkg::*;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [MASK_BITS-1:0] mask_t;
  typedef logic [255:0] data_t;

  // Loads are streams 0 to 3 of a kernel, stores 4 and 5
  localparam int STORE_BASE = LOAD_PORTS;

  // Elements beyond this are a fault of the test, not of the design. The model numbers vectors
  // from 0 without the wrap, and the unit's sequence number is that index modulo 2^16.
  localparam int MAX_ELEMENTS = 1 << (SEQ_BITS + 1);

  // CONFIG bits 31:24
  localparam int CONFIG_VERSION = 3;

  // STATUS bits
  localparam int STATUS_DESC_ERROR = 0;
  localparam int STATUS_STORE_ERROR = 1;
  localparam int STATUS_CREDIT_ERROR = 2;

  function automatic logic [127:0] header_beat(bit store, int stream, int width_log2, int dims, bit start);
    logic [127:0] beat;
    beat = '0;
    beat[0] = store;
    beat[2:1] = 2'(stream);
    beat[4:3] = 2'(width_log2);
    beat[6:5] = 2'(dims - 1);
    beat[7] = start;
    beat[127] = 1'b1;
    return beat;
  endfunction

  function automatic logic [127:0] dimension_beat(logic [31:0] offset, logic [31:0] size, logic [31:0] stride);
    logic [127:0] beat;
    beat = '0;
    beat[31:0] = offset;
    beat[63:32] = size;
    beat[95:64] = stride;
    return beat;
  endfunction

  // Memory contents before any store, a hash of the address
  function automatic data_t initial_line(line_t line);
    data_t value;
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      word = {line, 5'(w * 4)} * 32'h9E3779B1;
      word = word ^ (word >> 15);
      word = word * 32'h85EBCA77;
      word = word ^ (word >> 13);
      value[w*32 +: 32] = word;
    end
    return value;
  endfunction

  // STATUS error bits as software reads them once every write and event has settled
  class status_ref;
    logic [2:0] errors;

    function new();
      errors = '0;
    endfunction

    function void core_reset();
      errors = '0;
    endfunction

    function void error_event(int index);
      errors[index] = 1'b1;
    endfunction

    // a STATUS write once its clear has landed
    function void write(logic [31:0] value);
      errors = errors & ~value[2:0];
    endfunction

    // One core cycle in which a clear is applied. An event of the same kind in that
    // cycle sets its bit again.
    function void apply(logic [2:0] clear, logic [2:0] events);
      errors = events | (errors & ~clear);
    endfunction

    function logic [31:0] read(bit active, bit in_reset, bit loaded);
      return {26'd0, loaded, in_reset, active, errors};
    endfunction
  endclass

  class memory_image;
    data_t lines [line_t];

    function data_t read(line_t line);
      if (lines.exists(line))
        return lines[line];
      return initial_line(line);
    endfunction

    function void write(line_t line, data_t data, mask_t mask);
      data_t value;
      value = read(line);
      for (int b = 0; b < 32; b++)
        if (mask[b])
          value[b*8 +: 8] = data[b*8 +: 8];
      lines[line] = value;
    endfunction
  endclass

  class stream_ref;
    bit store;
    int number;
    int width;
    int width_log2;
    int dims;
    logic [31:0] offset [DIMS];
    logic [31:0] size [DIMS];
    logic [31:0] stride [DIMS];

    bit empty;
    bit native;
    bit single;
    bit covers_all;
    longint lowest;
    longint highest;
    int elements;

    line_t vector_line [$];
    mask_t vector_mask [$];
    int vector_first [$];
    int vector_last [$];
    logic [31:0] element_address [$];
    int element_vector [$];

    function new(bit store_kind, int stream_number, int width_log2_value, int dimension_count);
      store = store_kind;
      number = stream_number;
      width_log2 = width_log2_value;
      width = 1 << width_log2_value;
      dims = dimension_count;
      for (int d = 0; d < DIMS; d++) begin
        offset[d] = 0;
        size[d] = 1;
        stride[d] = 0;
      end
    endfunction

    function void set_dimension(int d, logic [31:0] offset_value, logic [31:0] size_value, logic [31:0] stride_value);
      offset[d] = offset_value;
      size[d] = size_value;
      stride[d] = stride_value;
    endfunction

    function int vectors();
      return vector_line.size();
    endfunction

    // Extent without wrapping. 96 bits keep (size - 1) times stride exact.
    function void compute_extent();
      logic signed [95:0] low;
      logic signed [95:0] high;
      logic signed [95:0] span;
      empty = 0;
      for (int d = 0; d < dims; d++)
        if (size[d] == 0)
          empty = 1;
      native = stride[0] == 32'(width);
      low = 0;
      high = 0;
      for (int d = 0; d < dims; d++) begin
        span = $signed({64'd0, size[d]} - 96'd1) * $signed({{64{stride[d][31]}}, stride[d]});
        low = low + $signed({{64{offset[d][31]}}, offset[d]});
        high = high + $signed({{64{offset[d][31]}}, offset[d]});
        if (span < 0)
          low = low + span;
        else
          high = high + span;
      end
      high = high + width - 1;
      covers_all = low < 0 || high > 96'sh0_FFFF_FFFF;
      if (covers_all) begin
        lowest = 0;
        highest = 64'h0_FFFF_FFFF;
      end else begin
        lowest = longint'(low);
        highest = longint'(high);
      end
    endfunction

    function void generate_vectors();
      int index [DIMS];
      logic [31:0] address;
      line_t line;
      bit new_vector;
      longint total;

      vector_line.delete();
      vector_mask.delete();
      vector_first.delete();
      vector_last.delete();
      element_address.delete();
      element_vector.delete();
      elements = 0;
      if (empty)
        return;

      total = 1;
      for (int d = 0; d < dims; d++)
        total = total * longint'(size[d]);
      if (total > MAX_ELEMENTS)
        $fatal(1, "reference: stream of %0d elements is too long for a test", total);
      elements = int'(total);

      for (int d = 0; d < DIMS; d++)
        index[d] = 0;
      for (int e = 0; e < elements; e++) begin
        address = 0;
        for (int d = 0; d < dims; d++)
          address = address + offset[d] + 32'(index[d]) * stride[d];
        line = address[31:5];
        new_vector = single || !native || e == 0 || index[0] == 0;
        if (!new_vector)
          new_vector = line != vector_line[vector_line.size() - 1];
        if (new_vector) begin
          vector_line.push_back(line);
          vector_mask.push_back('0);
          vector_first.push_back(e);
          vector_last.push_back(e);
        end
        for (int b = 0; b < width; b++)
          vector_mask[vector_mask.size() - 1][int'(address[4:0]) + b] = 1'b1;
        vector_last[vector_last.size() - 1] = e;
        element_address.push_back(address);
        element_vector.push_back(vector_line.size() - 1);

        for (int d = 0; d < dims; d++) begin
          index[d]++;
          if (index[d] < int'(size[d]))
            break;
          index[d] = 0;
        end
      end
    endfunction
  endclass

  function automatic bit streams_agree(stream_ref a, stream_ref b);
    if (a.empty || b.empty)
      return 1;
    if (!a.native && !b.native)
      return 1;
    if (!(a.native && b.native))
      return 0;
    if (a.width != b.width || a.dims != b.dims)
      return 0;
    for (int d = 0; d < a.dims; d++) begin
      if (a.size[d] != b.size[d])
        return 0;
      if (a.offset[d][4:0] != b.offset[d][4:0])
        return 0;
      if (a.stride[d][4:0] != b.stride[d][4:0])
        return 0;
    end
    return 1;
  endfunction

  function automatic bit extents_meet(stream_ref a, stream_ref b);
    if (a.empty || b.empty)
      return 0;
    return a.lowest <= b.highest && b.lowest <= a.highest;
  endfunction

  class kernel_ref;
    stream_ref streams [STREAMS];
    bit forward_enable;
    bit bypass_enable;

    bit may_overlap [LOAD_PORTS][STORE_PORTS];
    bit element_mode;
    bit single [STORE_PORTS];
    bit bypass [LOAD_PORTS];

    // Store vectors in table order: ascending sequence, stream 0 first
    int table_stream [$];
    int table_vector [$];
    int table_index [STORE_PORTS][$];
    int line_writers [line_t][$];
    data_t store_data [$];
    bit store_present [$];

    data_t before_kernel [line_t];

    function new();
      forward_enable = 1;
      bypass_enable = 1;
      for (int s = 0; s < STREAMS; s++)
        streams[s] = null;
    endfunction

    function bit has(int s);
      return streams[s] != null;
    endfunction

    function void add(stream_ref stream);
      streams[stream.store ? STORE_BASE + stream.number : stream.number] = stream;
    endfunction

    function void finalize();
      bit overlaps_store [LOAD_PORTS];

      for (int s = 0; s < STREAMS; s++)
        if (has(s))
          streams[s].compute_extent();

      element_mode = 0;
      for (int k = 0; k < LOAD_PORTS; k++) begin
        overlaps_store[k] = 0;
        for (int s = 0; s < STORE_PORTS; s++) begin
          may_overlap[k][s] = 0;
          if (has(k) && has(STORE_BASE + s))
            may_overlap[k][s] = extents_meet(streams[k], streams[STORE_BASE + s]);
          if (may_overlap[k][s]) begin
            overlaps_store[k] = 1;
            if (!streams_agree(streams[k], streams[STORE_BASE + s]))
              element_mode = 1;
          end
        end
      end
      if (has(STORE_BASE) && has(STORE_BASE + 1))
        if (!streams_agree(streams[STORE_BASE], streams[STORE_BASE + 1]))
          element_mode = 1;

      for (int s = 0; s < STORE_PORTS; s++) begin
        single[s] = element_mode;
        if (has(STORE_BASE + s)) begin
          single[s] = element_mode || !streams[STORE_BASE + s].native;
          streams[STORE_BASE + s].single = element_mode;
        end
      end
      for (int k = 0; k < LOAD_PORTS; k++) begin
        bypass[k] = has(k) && !overlaps_store[k] && bypass_enable;
        if (has(k))
          streams[k].single = element_mode && overlaps_store[k];
      end

      for (int s = 0; s < STREAMS; s++)
        if (has(s))
          streams[s].generate_vectors();

      build_table_order();
    endfunction

    function void build_table_order();
      int next [STORE_PORTS];
      int pick;
      table_stream.delete();
      table_vector.delete();
      store_data.delete();
      store_present.delete();
      line_writers.delete();
      for (int s = 0; s < STORE_PORTS; s++) begin
        next[s] = 0;
        table_index[s].delete();
      end
      forever begin
        pick = -1;
        for (int s = 0; s < STORE_PORTS; s++)
          if (has(STORE_BASE + s))
            if (next[s] < streams[STORE_BASE + s].vectors())
              if (pick < 0 || next[s] < next[pick])
                pick = s;
        if (pick < 0)
          break;
        table_index[pick].push_back(table_stream.size());
        line_writers[streams[STORE_BASE + pick].vector_line[next[pick]]].push_back(table_stream.size());
        table_stream.push_back(pick);
        table_vector.push_back(next[pick]);
        store_data.push_back('0);
        store_present.push_back(0);
        next[pick]++;
      end
    endfunction

    function int store_vectors();
      return table_stream.size();
    endfunction

    function line_t table_line(int t);
      return streams[STORE_BASE + table_stream[t]].vector_line[table_vector[t]];
    endfunction

    function mask_t table_mask(int t);
      return streams[STORE_BASE + table_stream[t]].vector_mask[table_vector[t]];
    endfunction

    // Program order compares vector indices, which do not wrap. The unit's modulo compare
    // agrees with it only while load and store lie fewer than 2^15 apart.
    function bit store_older(int t, int v);
      return table_vector[t] < v;
    endfunction

    // The youngest store older than load vector (k, v) that writes byte b, or -1
    function int provider(int k, int v, int b);
      line_t line;
      int t;
      line = streams[k].vector_line[v];
      if (!line_writers.exists(line))
        return -1;
      for (int i = line_writers[line].size() - 1; i >= 0; i--) begin
        t = line_writers[line][i];
        if (table_mask(t)[b] && store_older(t, v))
          return t;
      end
      return -1;
    endfunction

    function void note_drain(line_t line, data_t old_value);
      if (!before_kernel.exists(line))
        before_kernel[line] = old_value;
    endfunction

    // Program-order value of load vector (k, v). missing is set when an older store
    // that the load depends on has no data yet, which no correct return can match.
    function data_t expected(int k, int v, memory_image memory, output bit missing);
      data_t value;
      data_t original;
      line_t line;
      mask_t mask;
      int t;
      missing = 0;
      value = '0;
      line = streams[k].vector_line[v];
      mask = streams[k].vector_mask[v];
      if (before_kernel.exists(line))
        original = before_kernel[line];
      else
        original = memory.read(line);
      for (int b = 0; b < 32; b++) begin
        if (!mask[b])
          continue;
        t = provider(k, v, b);
        if (t < 0)
          value[b*8 +: 8] = original[b*8 +: 8];
        else if (!store_present[t])
          missing = 1;
        else
          value[b*8 +: 8] = store_data[t][b*8 +: 8];
      end
      return value;
    endfunction

    // The one store a full-cover forward of (k, v) comes from, or -1
    function int forward_source(int k, int v);
      mask_t mask;
      int first;
      int t;
      mask = streams[k].vector_mask[v];
      first = -1;
      for (int b = 0; b < 32; b++) begin
        if (!mask[b])
          continue;
        t = provider(k, v, b);
        if (first == -1)
          first = t;
        if (t != first || t < 0)
          return -1;
      end
      return first;
    endfunction
  endclass

endpackage
