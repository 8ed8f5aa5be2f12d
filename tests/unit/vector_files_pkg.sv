package vector_files_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [255:0] vector_word_t;

  localparam string MANIFEST = "vectors.sum";

  int files_read = 0;
  int lines_read = 0;
  int faults = 0;

  // a shifted file breaks every line after the fault, so only the first few are shown
  function automatic void fault(string name, string message);
    faults++;
    if (faults <= 6) $error("vector file %s: %s", name, message);
  endfunction

  // table of the reflected CRC-32 that zlib computes
  bit [31:0] crc_table [256];
  bit crc_table_ready = 1'b0;

  function automatic void fill_crc_table();
    bit [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = index;
      repeat (8) value = value[0] ? (value >> 1) ^ 32'hedb8_8320 : value >> 1;
      crc_table[index] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic bit [31:0] crc_update(bit [31:0] crc, string text);
    for (int index = 0; index < text.len(); index++) begin
      crc = (crc >> 8) ^ crc_table[(crc[7:0] ^ text.getc(index)) & 8'hff];
    end
    return crc;
  endfunction

  function automatic bit hex_digit(byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f")
        || (character >= "A" && character <= "F");
  endfunction

  // line count, digits and sum of a file, from the manifest that the generator wrote last
  function automatic bit manifest_entry(string folder, string name, output int digits, output int lines,
                                        output bit [31:0] sum);
    int handle;
    string entry;
    int entry_digits;
    int entry_lines;
    bit [31:0] entry_sum;
    bit found;

    found = 1'b0;
    handle = $fopen({folder, "/", MANIFEST}, "r");
    if (handle == 0) begin
      fault(name, $sformatf("no %s in %s", MANIFEST, folder));
      return 1'b0;
    end
    while ($fscanf(handle, "%s %d %d %h", entry, entry_digits, entry_lines, entry_sum) == 4) begin
      if (entry == name) begin
        found = 1'b1;
        digits = entry_digits;
        lines = entry_lines;
        sum = entry_sum;
      end
    end
    $fclose(handle);
    if (!found) fault(name, $sformatf("not listed in %s/%s", folder, MANIFEST));
    return found;
  endfunction

  // Reads every line of a vector file into words. Each line must hold exactly
  // the given number of hex digits, and the line count and CRC-32 of the file
  // must match the manifest. Returns 0 and reports each fault otherwise.
  function automatic bit read_vectors(string folder, string name, int digits, ref vector_word_t words[$]);
    int handle;
    string line;
    string text;
    int listed_digits;
    int listed_lines;
    bit [31:0] listed_sum;
    bit [31:0] crc;
    int count;
    int faults_before;
    vector_word_t word;

    faults_before = faults;
    words.delete();
    if (!crc_table_ready) fill_crc_table();
    if (!manifest_entry(folder, name, listed_digits, listed_lines, listed_sum)) return 1'b0;
    if (listed_digits != digits) begin
      fault(name, $sformatf("%0d digits a line in %s, the testbench reads %0d", listed_digits, MANIFEST, digits));
    end

    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      fault(name, $sformatf("cannot be opened in %s", folder));
      return 1'b0;
    end

    crc = 32'hffff_ffff;
    count = 0;
    while ($fgets(line, handle) > 0) begin
      crc = crc_update(crc, line);
      count++;
      text = line;
      if (text.len() > 0 && text.getc(text.len() - 1) == "\n") text = text.substr(0, text.len() - 2);
      if (text.len() != digits) begin
        fault(name, $sformatf("line %0d holds %0d characters, not %0d", count, text.len(), digits));
        continue;
      end
      for (int index = 0; index < digits; index++) begin
        if (!hex_digit(text.getc(index))) begin
          fault(name, $sformatf("line %0d is not hexadecimal (%s)", count, text));
          break;
        end
      end
      word = '0;
      void'($sscanf(text, "%h", word));
      words.push_back(word);
    end
    $fclose(handle);

    crc = ~crc;
    if (count != listed_lines) fault(name, $sformatf("%0d lines, %s lists %0d", count, MANIFEST, listed_lines));
    if (crc != listed_sum) fault(name, $sformatf("CRC-32 %08h, %s lists %08h", crc, MANIFEST, listed_sum));

    files_read++;
    lines_read += count;
    return faults == faults_before;
  endfunction

  function automatic string summary();
    return $sformatf("vectors: %0d files, %0d lines match %s", files_read, lines_read, MANIFEST);
  endfunction

endpackage
