// Write activity of the SRAM models, read by the testbench.
package sram_activity_pkg;

  int unsigned write_count [string];
  realtime     first_write [string];
  realtime     last_write  [string];

  function automatic void note_write(string name, realtime at);
    if (!write_count.exists(name)) begin
      write_count[name] = 0;
      first_write[name] = at;
    end
    write_count[name] = write_count[name] + 1;
    last_write[name] = at;
  endfunction

  function automatic void clear();
    write_count.delete();
    first_write.delete();
    last_write.delete();
  endfunction

endpackage
