// Cache constants
package l1d_pkg;

  // Merged-load rows per pending-miss entry: the largest power of two not
  // above 128 / entries, over the legal range of 16 to 48 entries.
  function automatic int list_slots(input int entries);
    if (entries <= 16) begin
      return 8;
    end
    if (entries <= 32) begin
      return 4;
    end
    return 2;
  endfunction

  function automatic int index_bits(input int entries);
    return $clog2(entries);
  endfunction

  function automatic int count_bits(input int entries);
    return $clog2(list_slots(entries) + 1);
  endfunction

  function automatic int slot_bits(input int entries);
    return $clog2(list_slots(entries));
  endfunction

endpackage
