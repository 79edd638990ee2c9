// ------------------------------------------------------------------------------
// ifft_order_pkg.sv    output order shared by IFFT datapath and addressing
// ------------------------------------------------------------------------------

package ifft_order_pkg;

  // Output index written in slot i of an odd-radix group. Slot 0 takes out[0]
  // and the pairs (m, r - m) follow back to back. Every index has the parity
  // of its slot, so the writes of a group alternate RAMs like its reads.
  function automatic int output_order(input int radix, input int index);
    int pair;
    if (index == 0) begin
      return 0;
    end
    pair = (index + 1) / 2;
    if ((pair % 2) == (index % 2)) begin
      return pair;
    end
    return radix - pair;
  endfunction

endpackage
