// ====================================================================
// cls_split_model_pkg.sv
// Expected records of one closed cluster
// ====================================================================

package cls_split_model_pkg;

  localparam int OWN_FIRST  = 3;
  localparam int OWN_LAST   = 130;
  localparam int SPLIT_MAX  = 32;
  localparam int CHARGE_MAX = 524287;
  localparam int COUNT_MAX  = 63;

  // Lane column, frame row and sample of one active pixel
  typedef struct {
    int col;
    int row;
    int sample;
  } pixel_t;

  typedef pixel_t pixel_list_t [$];
  typedef logic [63:0] record_list_t [$];

  // ------------------------------------------------------------------
  // Pixel order and neighbours
  // ------------------------------------------------------------------

  function automatic bit ranks_above(pixel_t first, pixel_t second);
    if (first.sample != second.sample) begin
      return first.sample > second.sample;
    end

    if (first.row != second.row) begin
      return first.row < second.row;
    end

    return first.col < second.col;
  endfunction

  function automatic bit touches(pixel_t first, pixel_t second);
    int col_distance;
    int row_distance;

    col_distance = first.col - second.col;
    row_distance = first.row - second.row;

    if (col_distance == 0 && row_distance == 0) begin
      return 1'b0;
    end

    return col_distance >= -1 && col_distance <= 1 && row_distance >= -1 && row_distance <= 1;
  endfunction

  // ------------------------------------------------------------------
  // Closure of a cluster
  // ------------------------------------------------------------------

  // The box, charge and count cover every pixel, stored or not
  function automatic cls_pkg::closure_t closure_of(
    pixel_t pixels [$],
    bit     has_chain,
    bit     no_record,
    bit     dropped,
    bit     cut,
    bit     parity
  );
    cls_pkg::closure_t closure;
    int                col_min;
    int                col_max;
    int                row_min;
    int                row_max;
    longint            charge;
    bit                edge_column;

    col_min     = pixels[0].col;
    col_max     = pixels[0].col;
    row_min     = pixels[0].row;
    row_max     = pixels[0].row;
    charge      = 0;
    edge_column = 1'b0;

    foreach (pixels[i]) begin
      col_min = pixels[i].col < col_min ? pixels[i].col : col_min;
      col_max = pixels[i].col > col_max ? pixels[i].col : col_max;
      row_min = pixels[i].row < row_min ? pixels[i].row : row_min;
      row_max = pixels[i].row > row_max ? pixels[i].row : row_max;
      charge += pixels[i].sample;

      if (pixels[i].col == 0 || pixels[i].col == 133) begin
        edge_column = 1'b1;
      end
    end

    closure           = '0;
    closure.has_chain = has_chain;
    closure.no_record = no_record;
    closure.charge    = 19'(charge > CHARGE_MAX ? CHARGE_MAX : charge);
    closure.count     = 6'(pixels.size() > COUNT_MAX ? COUNT_MAX : pixels.size());
    closure.col_min   = 8'(col_min);
    closure.col_max   = 8'(col_max);
    closure.row_min   = 10'(row_min);
    closure.row_max   = 10'(row_max);
    closure.truncated = edge_column || cut;
    closure.dropped   = dropped;
    closure.parity    = parity;
    return closure;
  endfunction

  // ------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------

  function automatic logic [63:0] record_word(
    bit      oversize,
    bit      truncated,
    bit      dropped,
    bit      parity,
    int      strip,
    longint  y,
    longint  x,
    longint  charge,
    int      pixels,
    int      peaks
  );
    cls_pkg::record_t record;

    record           = '0;
    record.oversize  = oversize;
    record.truncated = truncated;
    record.dropped   = dropped;
    record.parity    = parity;
    record.strip     = 3'(strip);
    record.y         = 13'(y);
    record.x         = 13'(x < 0 ? 0 : x);
    record.charge    = 19'(charge > CHARGE_MAX ? CHARGE_MAX : charge);
    record.pixels    = 6'(pixels > COUNT_MAX ? COUNT_MAX : pixels);
    record.peaks     = 6'(peaks);
    return record;
  endfunction

  // Records of a cluster, from all its pixels and its closure
  function automatic record_list_t expected_records(
    pixel_t            pixels [$],
    cls_pkg::closure_t closure,
    int                strip
  );
    record_list_t records;
    int           count;
    int           col_min;
    int           row_min;
    int           centre;
    int           pointer [];
    int           owner [];
    int           peaks;

    records = {};
    count   = pixels.size();
    col_min = int'(closure.col_min);
    row_min = int'(closure.row_min);

    if (closure.no_record) begin
      return records;
    end

    // Oversize or dropped: one record at the box centre
    if (count > SPLIT_MAX || closure.dropped) begin
      centre = (int'(closure.col_min) + int'(closure.col_max)) / 2;

      if (centre >= OWN_FIRST && centre <= OWN_LAST) begin
        records.push_back(record_word(
          count > SPLIT_MAX, closure.truncated, closure.dropped, closure.parity, strip,
          4 * (longint'(closure.row_min) + longint'(closure.row_max)),
          8 * (128 * strip - 3) + 4 * (longint'(closure.col_min) + longint'(closure.col_max)),
          longint'(closure.charge), int'(closure.count), 0));
      end

      return records;
    end

    // Steepest ascent, one pointer a pixel
    pointer = new[count];
    owner   = new[count];
    peaks   = 0;

    for (int i = 0; i < count; i++) begin
      pointer[i] = -1;

      for (int j = 0; j < count; j++) begin
        if (touches(pixels[i], pixels[j]) && ranks_above(pixels[j], pixels[i])) begin
          if (pointer[i] < 0 || ranks_above(pixels[j], pixels[pointer[i]])) begin
            pointer[i] = j;
          end
        end
      end

      if (pointer[i] < 0) begin
        peaks++;
      end
    end

    for (int i = 0; i < count; i++) begin
      owner[i] = i;

      while (pointer[owner[i]] >= 0) begin
        owner[i] = pointer[owner[i]];
      end
    end

    // One record for each own-column peak
    for (int peak = 0; peak < count; peak++) begin
      longint charge;
      longint moment_x;
      longint moment_y;
      int     members;

      if (pointer[peak] >= 0 || pixels[peak].col < OWN_FIRST || pixels[peak].col > OWN_LAST) begin
        continue;
      end

      charge   = 0;
      moment_x = 0;
      moment_y = 0;
      members  = 0;

      for (int i = 0; i < count; i++) begin
        if (owner[i] == peak) begin
          charge   += pixels[i].sample;
          moment_x += longint'(pixels[i].sample) * (pixels[i].col - col_min);
          moment_y += longint'(pixels[i].sample) * (pixels[i].row - row_min);
          members++;
        end
      end

      records.push_back(record_word(
        1'b0, closure.truncated, 1'b0, closure.parity, strip,
        8 * row_min + (8 * moment_y) / charge,
        8 * (128 * strip - 3) + 8 * col_min + (8 * moment_x) / charge,
        charge, members, peaks));
    end

    return records;
  endfunction

endpackage
