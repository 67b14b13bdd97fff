// Checks the reference model against the generated vectors and the known-answer cases.
module obt_model_tb;
  import obt_model_pkg::*;

  string vector_file;
  string edge_file;
  string fp32_file;
  string known_file;

  int checked;
  int failed;
  int unreadable;

  // REPORTING
  task automatic report_mismatch(string source, int line_number, logic [63:0] expected,
                                 logic [63:0] actual);
    failed++;
    if (failed <= 10) begin
      $display("MISMATCH %s:%0d expected %h got %h", source, line_number, expected, actual);
    end
  endtask

  function automatic logic skip_line(string line);
    return line.len() < 2 || line.substr(0, 0) == "#" || line.substr(0, 1) == "//";
  endfunction

  // RANDOM NODE TESTS
  task automatic check_vectors(string path);
    int file;
    int line_number;
    int fields;
    int count;
    string line;
    logic [575:0] node;
    logic [255:0] ray;
    logic closed;
    logic sort_enable;
    logic [31:0] miss_dist;
    logic [63:0] expected;
    logic [63:0] actual;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CANNOT READ %s", path);
      unreadable++;
      return;
    end
    line_number = 0;
    count = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (skip_line(line)) begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", node, ray, closed, sort_enable, miss_dist,
                       expected);
      if (fields != 6) begin
        $display("BAD LINE %s:%0d", path, line_number);
        unreadable++;
        continue;
      end
      actual = obt_model_test(node, ray, closed, sort_enable, miss_dist);
      count++;
      checked++;
      if (actual !== expected) begin
        report_mismatch(path, line_number, expected, actual);
      end
    end
    $fclose(file);
    $display("node vectors: %0d checked from %s", count, path);
    if (count == 0) begin
      unreadable++;
    end
  endtask

  // FP32 SUBTRACTION
  task automatic check_fp32(string path);
    int file;
    int line_number;
    int count;
    string line;
    logic [31:0] left;
    logic [31:0] right;
    logic [31:0] expected;
    logic [31:0] actual;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CANNOT READ %s", path);
      unreadable++;
      return;
    end
    line_number = 0;
    count = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (skip_line(line)) begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", left, right, expected) != 3) begin
        $display("BAD LINE %s:%0d", path, line_number);
        unreadable++;
        continue;
      end
      actual = obt_model_fp32_sub(left, right);
      count++;
      checked++;
      if (actual !== expected) begin
        report_mismatch(path, line_number, {32'd0, expected}, {32'd0, actual});
      end
    end
    $fclose(file);
    $display("subtraction vectors: %0d checked from %s", count, path);
    if (count == 0) begin
      unreadable++;
    end
  endtask

  // KNOWN ANSWERS
  // A block names its inputs on one or more lines and ends with its expect line.
  task automatic check_known(string path);
    int file;
    int line_number;
    int count;
    string line;
    string key;
    string kind;
    logic [575:0] node;
    logic [255:0] ray;
    logic closed;
    logic sort_enable;
    logic [31:0] miss_dist;
    logic [31:0] operand[3];
    logic [26:0] value[3];
    logic [7:0] entry[3];
    logic [63:0] expected;
    logic [63:0] expected_high;
    logic [63:0] actual;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CANNOT READ %s", path);
      unreadable++;
      return;
    end
    line_number = 0;
    count = 0;
    kind = "";
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (skip_line(line)) begin
        continue;
      end
      void'($sscanf(line, "%s", key));
      case (key)
        "node": void'($sscanf(line, "%s %h", key, node));
        "ray": void'($sscanf(line, "%s %h", key, ray));
        "config": begin
          kind = "test";
          void'($sscanf(line, "%s %h %h %h", key, closed, sort_enable, miss_dist));
        end
        "sub": begin
          kind = key;
          void'($sscanf(line, "%s %h %h", key, operand[0], operand[1]));
        end
        "rne16": begin
          kind = key;
          void'($sscanf(line, "%s %h", key, operand[0]));
        end
        "rotate": begin
          kind = key;
          void'($sscanf(line, "%s %h %h %h %h %h %h", key, value[0], value[1], value[2],
                        entry[0], entry[1], entry[2]));
        end
        "reciprocal": begin
          kind = key;
          void'($sscanf(line, "%s %h", key, value[0]));
        end
        "expect": begin
          // a reciprocal lists RZ12 and RA12 as two words
          expected_high = '0;
          void'($sscanf(line, "%s %h %h", key, expected, expected_high));
          if (kind == "reciprocal") begin
            expected = {18'd0, expected[22:0], expected_high[22:0]};
          end
          case (kind)
            "test": actual = obt_model_test(node, ray, closed, sort_enable, miss_dist);
            "sub": actual = {32'd0, obt_model_fp32_sub(operand[0], operand[1])};
            "rne16": actual = {37'd0, obt_model_rne16(operand[0])};
            "rotate": actual = {37'd0, obt_model_rotate_row(value[0], value[1], value[2],
                                                            entry[0], entry[1], entry[2])};
            "reciprocal": actual = {18'd0, obt_model_reciprocal(value[0])};
            default: begin
              $display("BAD BLOCK %s:%0d", path, line_number);
              unreadable++;
              actual = ~expected;
            end
          endcase
          count++;
          checked++;
          if (actual !== expected) begin
            report_mismatch(path, line_number, expected, actual);
          end
          kind = "";
        end
        default: begin
          $display("BAD LINE %s:%0d", path, line_number);
          unreadable++;
        end
      endcase
    end
    $fclose(file);
    $display("known answers: %0d checked from %s", count, path);
    if (count == 0) begin
      unreadable++;
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/model_vectors.hex";
    end
    if (!$value$plusargs("edges=%s", edge_file)) begin
      edge_file = "tests/cases/edge_vectors.hex";
    end
    if (!$value$plusargs("fp32=%s", fp32_file)) begin
      fp32_file = "tests/cases/fp32_sub_vectors.hex";
    end
    if (!$value$plusargs("known=%s", known_file)) begin
      known_file = "tests/cases/known_answer.txt";
    end
    checked = 0;
    failed = 0;
    unreadable = 0;

    check_known(known_file);
    check_fp32(fp32_file);
    check_vectors(vector_file);
    check_vectors(edge_file);

    $display("checked %0d, failed %0d, unreadable %0d", checked, failed, unreadable);
    if (failed == 0 && unreadable == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  end

endmodule
