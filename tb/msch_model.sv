`timescale 1ns/1ps

package msch_model_pkg;

  import msch_tb_pkg::*;

  class column_request;
    longint unsigned column;
    logic [15:0] strobe;
    logic [127:0] data;
    bit issued;
    realtime issue_time;

    function new(longint unsigned column);
      this.column = column;
      strobe = '0;
      data = '0;
      issued = 0;
    endfunction
  endclass

  class write_record;
    axi_burst burst;
    int client;
    realtime accept_time;
    realtime response_time;
    bit done;
    logic [7:0] value[longint unsigned];
    column_request columns[$];
    int pending;
  endclass

  // DRAM image as the AXI ports see it. A byte may hold the value of every write that is not
  // known to be overwritten, because the order between clients is free until a B response. A byte
  // of a write that rst_n cut may hold any value for a read until a later WR to it has reached the
  // DFI ahead of every RD that can be the read's.
  class msch_model;
    write_record writers[longint unsigned][$];
    bit unknown[longint unsigned];
    realtime overwritten_at[longint unsigned];
    write_record active[$];
    write_record records[int];
    int requested[longint unsigned];
    int dfi_reads[longint unsigned];
    int delivered[longint unsigned];
    bit seen_columns[int][longint unsigned];
    longint unsigned read_order[8][8][$];
    int ambiguous_reads[longint unsigned];
    realtime read_times[longint unsigned][$];

    function automatic bit overwritten(write_record older, write_record list[$], realtime at);
      foreach (list[i]) begin
        write_record later = list[i];
        if (later == older || !later.done || later.response_time >= at) continue;
        if (older.done && later.accept_time > older.response_time) return 1;
        if (older.client >= 0 && later.client == older.client && later.accept_time > older.accept_time) return 1;
      end
      return 0;
    endfunction

    function automatic void prune(longint unsigned address, realtime now);
      write_record list[$];
      write_record kept[$];
      if (!writers.exists(address)) return;
      list = writers[address];
      foreach (list[i]) begin
        if (!overwritten(list[i], list, now)) kept.push_back(list[i]);
      end
      writers[address] = kept;
    endfunction

    function automatic void write_accepted(axi_burst burst, realtime now);
      write_record record = new();
      column_request current = null;
      record.burst = burst;
      record.client = burst.ambiguous ? -1 : burst.client;
      record.accept_time = now;
      for (int n = 0; n < burst.beats; n++) begin
        longint unsigned word = dram_address(burst.beat_address(n)) & ~64'd7;
        longint unsigned column = burst.beat_column(n);
        if (current == null || current.column != column) begin
          current = new(column);
          record.columns.push_back(current);
        end
        for (int lane = burst.low_lane(n); lane <= burst.high_lane(n); lane++) begin
          if (burst.strobe[n][lane]) begin
            longint unsigned byte_address = word + longint'(lane);
            int offset = int'(byte_address % 16);
            record.value[byte_address] = burst.data[n][8*lane +: 8];
            current.strobe[offset] = 1'b1;
            current.data[8*offset +: 8] = burst.data[n][8*lane +: 8];
          end
        end
      end
      record.pending = record.columns.size();
      foreach (record.value[address]) writers[address].push_back(record);
      records[burst.serial] = record;
      active.push_back(record);
    endfunction

    function automatic void check_issue_times(write_record record);
      foreach (record.columns[j]) begin
        if (record.columns[j].issue_time >= record.response_time)
          fail($sformatf("B response before column 0x%0h of %s was issued on DFI",
                         record.columns[j].column << 4, record.burst.describe()));
      end
    endfunction

    function automatic void retire(write_record record);
      foreach (active[i]) begin
        if (active[i] == record) begin
          active.delete(i);
          break;
        end
      end
      records.delete(record.burst.serial);
    endfunction

    function automatic void write_response(axi_burst burst, realtime now);
      write_record record;
      if (!records.exists(burst.serial)) return;
      record = records[burst.serial];
      record.done = 1;
      record.response_time = now;
      foreach (record.value[address]) prune(address, now);
      if (record.pending == 0) begin
        check_issue_times(record);
        retire(record);
      end
    endfunction

    function automatic void read_accepted(axi_burst burst);
      longint unsigned previous = '1;
      for (int n = 0; n < burst.beats; n++) begin
        longint unsigned column = burst.beat_column(n);
        if (column != previous) begin
          if (!requested.exists(column)) requested[column] = 0;
          requested[column]++;
          if (burst.ambiguous) begin
            if (!ambiguous_reads.exists(column)) ambiguous_reads[column] = 0;
            ambiguous_reads[column]++;
          end else if (burst.client >= 0) begin
            read_order[burst.client][column[9:7]].push_back(column);
          end
        end
        previous = column;
      end
    endfunction

    function automatic void ambiguous_read_done(axi_burst burst);
      longint unsigned previous = '1;
      for (int n = 0; n < burst.beats; n++) begin
        longint unsigned column = burst.beat_column(n);
        if (column != previous && ambiguous_reads.exists(column)) begin
          ambiguous_reads[column]--;
          if (ambiguous_reads[column] == 0) ambiguous_reads.delete(column);
        end
        previous = column;
      end
    endfunction

    // Same-bank order of each client's reads. A column that several clients wait for is taken off
    // every list that it heads, because the DFI does not show whose read it was. For the same reason
    // a column that an outstanding burst of uncertain class also reads is taken off its list unjudged.
    function automatic void read_order_issue(longint unsigned column);
      int bank = int'(column[9:7]);
      bit at_head = 0;
      bit shared = ambiguous_reads.exists(column);
      int behind = -1;
      for (int c = 0; c < 8; c++) begin
        if (read_order[c][bank].size() > 0 && read_order[c][bank][0] == column) at_head = 1;
      end
      for (int c = 0; c < 8; c++) begin
        if (at_head) begin
          if (read_order[c][bank].size() > 0 && read_order[c][bank][0] == column) void'(read_order[c][bank].pop_front());
        end else if (behind < 0) begin
          foreach (read_order[c][bank][k]) begin
            if (read_order[c][bank][k] == column) begin
              behind = c;
              if (!shared)
                fail($sformatf("read of column 0x%0h issued ahead of the older read of column 0x%0h by client %0d to bank %0d",
                               column << 4, read_order[c][bank][0] << 4, c, bank));
              read_order[c][bank].delete(k);
              break;
            end
          end
        end
      end
    endfunction

    function automatic bit byte_allowed(longint unsigned address, logic [7:0] value, realtime accepted,
                                        realtime read_ns, realtime received);
      write_record list[$];
      bit first_alive = 1;
      if (unknown.exists(address) && !(overwritten_at.exists(address) && overwritten_at[address] < read_ns)) return 1;
      if (writers.exists(address)) list = writers[address];
      foreach (list[i]) begin
        if (list[i].done && list[i].response_time < accepted) first_alive = 0;
      end
      if (first_alive && value == initial_byte(address)) return 1;
      foreach (list[i]) begin
        if (list[i].accept_time <= received && !overwritten(list[i], list, accepted)
            && list[i].value[address] == value) return 1;
      end
      return 0;
    endfunction

    function automatic string candidates(longint unsigned address, realtime accepted);
      string text;
      write_record list[$];
      text = $sformatf("initial %02h", initial_byte(address));
      if (writers.exists(address)) list = writers[address];
      foreach (list[i]) begin
        text = {text, $sformatf(", %02h (write at %0.1f ns%s)", list[i].value[address], list[i].accept_time,
                overwritten(list[i], list, accepted) ? ", overwritten" : "")};
      end
      if (unknown.exists(address) && overwritten_at.exists(address))
        text = {text, $sformatf(", any before the WR at %0.1f ns to a byte that rst_n cut", overwritten_at[address])};
      return text;
    endfunction

    // earliest RD of a column that can be the one of a read accepted at a given time
    function automatic realtime first_read(longint unsigned column, realtime accepted, realtime received);
      if (read_times.exists(column)) begin
        foreach (read_times[column][i]) begin
          if (read_times[column][i] >= accepted) return read_times[column][i];
        end
      end
      return received;
    endfunction

    function automatic void read_beat(axi_burst burst, int n, logic [63:0] data, realtime now);
      longint unsigned word = dram_address(burst.beat_address(n)) & ~64'd7;
      longint unsigned column = word >> 4;
      realtime read_ns = first_read(column, burst.request_time, now);
      if (!seen_columns.exists(burst.serial) || !seen_columns[burst.serial].exists(column)) begin
        seen_columns[burst.serial][column] = 1;
        if (!delivered.exists(column)) delivered[column] = 0;
        delivered[column]++;
        if (!dfi_reads.exists(column) || delivered[column] > dfi_reads[column])
          fail($sformatf("R data of column 0x%0h before its DFI read (%s)", column << 4, burst.describe()));
      end
      for (int k = 0; k < 8; k++) begin
        longint unsigned address = word + longint'(k);
        logic [7:0] value = data[8*k +: 8];
        if (!byte_allowed(address, value, burst.request_time, read_ns, now)) begin
          fail($sformatf("read data byte 0x%07h is %02h, allowed %s (%s beat %0d)", address, value,
                         candidates(address, burst.request_time), burst.describe(), n));
          break;
        end
      end
      if (n == burst.beats - 1) begin
        seen_columns.delete(burst.serial);
        if (burst.ambiguous) ambiguous_read_done(burst);
      end
    endfunction

    function automatic void dfi_read(longint unsigned column, realtime now);
      read_times[column].push_back(now);
      if (!dfi_reads.exists(column)) dfi_reads[column] = 0;
      if (!requested.exists(column) || dfi_reads[column] >= requested[column])
        fail($sformatf("DFI read of column 0x%0h that no accepted AXI read requests", column << 4));
      dfi_reads[column]++;
      read_order_issue(column);
    endfunction

    function automatic void dfi_write(longint unsigned column, logic [127:0] data, logic [15:0] mask,
                                      realtime issue_time);
      logic [15:0] strobe = ~mask;
      logic [127:0] compare;
      for (int k = 0; k < 16; k++) compare[8*k +: 8] = strobe[k] ? 8'hFF : 8'h00;
      foreach (active[i]) begin
        write_record record = active[i];
        foreach (record.columns[j]) begin
          column_request request = record.columns[j];
          if (request.issued || request.column != column || request.strobe != strobe) continue;
          if (((request.data ^ data) & compare) != 0) continue;
          for (int earlier = 0; earlier < j; earlier++) begin
            if (!record.columns[earlier].issued && record.columns[earlier].column[9:7] == column[9:7])
              fail($sformatf("write columns of one burst to bank %0d issued out of order (%s)",
                             column[9:7], record.burst.describe()));
          end
          request.issued = 1;
          request.issue_time = issue_time;
          for (int k = 0; k < 16; k++) begin
            longint unsigned address = (column << 4) + longint'(k);
            if (strobe[k] && unknown.exists(address) && !overwritten_at.exists(address))
              overwritten_at[address] = issue_time;
          end
          record.pending--;
          if (record.done && record.pending == 0) begin
            check_issue_times(record);
            retire(record);
          end
          return;
        end
      end
      fail($sformatf("DFI write to column 0x%0h (mask %04h) matches no accepted AXI write column",
                     column << 4, mask));
    endfunction

    // a B response may overtake the last data on DFI by a few cycles, never the command
    function automatic void tick(realtime now);
      foreach (active[i]) begin
        if (active[i].done && active[i].pending > 0 && now > active[i].response_time + 200.0) begin
          fail($sformatf("columns of %s never issued on DFI after its B response",
                         active[i].burst.describe()));
          retire(active[i]);
          break;
        end
      end
    endfunction

    function automatic void reset();
      foreach (active[i]) begin
        write_record record = active[i];
        foreach (record.value[address]) begin
          write_record list[$];
          write_record kept[$];
          unknown[address] = 1;
          if (overwritten_at.exists(address)) overwritten_at.delete(address);
          list = writers[address];
          foreach (list[k]) begin
            if (list[k] != record) kept.push_back(list[k]);
          end
          writers[address] = kept;
        end
      end
      active.delete();
      records.delete();
      requested.delete();
      dfi_reads.delete();
      delivered.delete();
      seen_columns.delete();
      ambiguous_reads.delete();
      read_times.delete();
      foreach (read_order[c, b]) read_order[c][b].delete();
    endfunction

    function automatic bit idle();
      return active.size() == 0;
    endfunction
  endclass

  msch_model model = new();

endpackage
