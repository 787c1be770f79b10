// ============================================================================
// cta_home_tb.sv
// Unit testbench of the home from directed cases
// ============================================================================

`timescale 1ns/1ps

module cta_home_tb;
  import cta_pkg::*;

  // --------------------------------------------------------------------------
  // Clock, reset and device
  // --------------------------------------------------------------------------

  real period_ns = 1.111;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             rec_in_valid = 1'b0;
  logic [REC_W-1:0] rec_in_data = '0;
  logic             clear = 1'b0;
  logic             rec_credit;
  logic [31:0]      checks;
  logic [31:0]      errors;
  logic [31:0]      unverif;
  logic [31:0]      commits;
  logic [31:0]      stalls;
  logic [31:0]      link;
  logic [31:0]      err0;
  logic [31:0]      err1;
  logic             error_flag;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  cta_home dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rec_in_valid (rec_in_valid),
    .rec_in_data  (rec_in_data),
    .rec_credit   (rec_credit),
    .clear        (clear),
    .checks       (checks),
    .errors       (errors),
    .unverif      (unverif),
    .commits      (commits),
    .stalls       (stalls),
    .link         (link),
    .err0         (err0),
    .err1         (err1),
    .error_flag   (error_flag)
  );

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  // The home may hold at most HOME_QUEUE records between rec_in and the
  // credit it returns, as the crossbar's counter allows.
  int outstanding = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 0;
    end else begin
      outstanding <= outstanding + int'(rec_in_valid) - int'(rec_credit);
      if (rec_credit && outstanding + int'(rec_in_valid) == 0) begin
        $display("FAIL credit returned with no record outstanding");
        failures++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Case steps
  // --------------------------------------------------------------------------

  string case_name;
  int    case_failures;
  int    cases_passed = 0;
  int    cases_failed = 0;
  int    points = 0;

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    rec_in_valid = 1'b0;
    clear = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic send(input logic [REC_W-1:0] record);
    int waited = 0;
    while (outstanding >= HOME_QUEUE) begin
      rec_in_valid = 1'b0;
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        $display("FAIL %s: no credit for 200 cycles", case_name);
        case_failures++;
        return;
      end
    end
    rec_in_valid = 1'b1;
    rec_in_data = record;
    @(negedge clk);
    rec_in_valid = 1'b0;
  endtask

  // Every credit back, then time for stages 1 and 2 and the buffer writes
  task automatic drain();
    int waited = 0;
    rec_in_valid = 1'b0;
    while (outstanding != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 400) begin
        $display("FAIL %s: %0d records never left the queue", case_name, outstanding);
        case_failures++;
        return;
      end
    end
    repeat (12) @(negedge clk);
  endtask

  task automatic pulse_clear();
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic compare(input string name, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $display("FAIL %s point %0d: %s is %h, expected %h", case_name, points, name, seen, wanted);
      case_failures++;
    end
  endtask

  task automatic expect_counters(input string line);
    int          fields;
    int unsigned want_checks;
    int unsigned want_errors;
    int unsigned want_unverif;
    int unsigned want_commits;
    int unsigned want_stalls;
    int unsigned want_link;
    logic [31:0] want_err0;
    logic [31:0] want_err1;
    int unsigned want_flag;

    drain();
    points++;
    fields = $sscanf(line, "x %d %d %d %d %d %d %h %h %d", want_checks, want_errors, want_unverif,
                     want_commits, want_stalls, want_link, want_err0, want_err1, want_flag);
    if (fields != 9) begin
      $display("FAIL %s: unreadable expectation '%s'", case_name, line);
      case_failures++;
      return;
    end
    compare("CHECKS", checks, want_checks);
    compare("ERRORS", errors, want_errors);
    compare("UNVERIF", unverif, want_unverif);
    compare("COMMITS", commits, want_commits);
    compare("STALLS", stalls, want_stalls);
    compare("LINK", link, want_link);
    compare("ERR0", err0, want_err0);
    compare("ERR1", err1, want_err1);
    compare("error flag", {31'b0, error_flag}, want_flag);
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  task automatic run_case(input string path);
    int               file;
    string            line;
    logic [REC_W-1:0] record;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      cases_failed++;
      return;
    end
    case_name = path;
    case_failures = 0;
    points = 0;
    core_reset();

    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      case (line[0])
        "c": begin
          if (line.substr(0, 3) == "case") begin
            void'($sscanf(line, "case %s", case_name));
          end else begin
            drain();
            pulse_clear();
          end
        end
        "r": begin
          if ($sscanf(line, "r %h", record) != 1) begin
            $display("FAIL %s: unreadable record '%s'", case_name, line);
            case_failures++;
          end else begin
            send(record);
          end
        end
        "d": drain();
        "x": expect_counters(line);
        "e": ;
        default: begin
          $display("FAIL %s: unknown line '%s'", case_name, line);
          case_failures++;
        end
      endcase
    end
    $fclose(file);

    if (points == 0) begin
      $display("FAIL %s: no expectation", case_name);
      case_failures++;
    end
    if (case_failures == 0) begin
      $display("PASS %s (%0d points)", case_name, points);
      cases_passed++;
    end else begin
      cases_failed++;
    end
  endtask

  function automatic string directory_of(input string path);
    for (int index = path.len() - 1; index >= 0; index--) begin
      if (path[index] == "/") begin
        return path.substr(0, index);
      end
    end
    return "";
  endfunction

  initial begin
    string index_path;
    string case_path;
    string line;
    string name;
    int    index_file;

    if ($value$plusargs("case=%s", case_path)) begin
      run_case(case_path);
    end else begin
      index_path = "tests/cases/home_index.txt";
      void'($value$plusargs("cases=%s", index_path));
      index_file = $fopen(index_path, "r");
      if (index_file == 0) begin
        $display("FAIL cannot open %s", index_path);
        cases_failed++;
      end else begin
        while ($fgets(line, index_file) > 0) begin
          if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
            continue;
          end
          void'($sscanf(line, "%s", name));
          run_case({directory_of(index_path), name});
        end
        $fclose(index_file);
      end
    end

    failures += cases_failed;
    $display("%0d passed, %0d failed", cases_passed, cases_failed);
    if (failures == 0 && cases_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000);
    $display("FAIL watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
