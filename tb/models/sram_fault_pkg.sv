package sram_fault_pkg;

    // Faults act only while the bench holds this set.
    bit armed = 1'b0;

    // A netlist may name a macro by an escaped or a slash-separated path, so both sides are compared with
    // separators as dots and without escapes.
    function automatic string plain(input string text);
        string result;
        result = "";
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == "/")
                result = {result, "."};
            else if (text[i] != "\\" && text[i] != " ")
                result = {result, text.substr(i, i)};
        end
        return result;
    endfunction

    // PATH may hold * for any text, since synthesis and flattening can put a prefix on an inner instance name
    // (u_history becomes u_u_history in a flattened partition netlist).
    function automatic bit contains(input string text, input string part);
        string whole;
        string piece;
        string word;
        int at;
        int found;
        whole = plain(text);
        piece = {plain(part), "*"};
        at = 0;
        word = "";
        for (int k = 0; k < piece.len(); k++) begin
            if (piece[k] != "*") begin
                word = {word, piece.substr(k, k)};
                continue;
            end
            found = -1;
            for (int i = at; i + word.len() <= whole.len() && found < 0; i++)
                if (word.len() == 0 || whole.substr(i, i + word.len() - 1) == word)
                    found = i;
            if (found < 0)
                return 1'b0;
            at = found + word.len();
            word = "";
        end
        return 1'b1;
    endfunction

    // +sram_fault=PATH:BIT[:VALUE],... makes data bit BIT of every read stuck at VALUE (1 by default)
    // in each macro whose instance path contains PATH (* matches any text). An entry PATH:BIT:VALUE:AGGRESSOR:VICTIM is a
    // coupling fault instead: a write that takes bit BIT of row AGGRESSOR to the opposite of VALUE
    // sets that bit of row VICTIM to VALUE. A macro takes one coupling fault at most.
    function automatic void lookup(input string path, input int width, output logic [63:0] mask, output logic [63:0] value,
                                   output int coupled_bit, output logic coupled_value, output int aggressor, output int victim);
        string list;
        string entry;
        string fields [5];
        int count;
        int start;
        mask = '0;
        value = '0;
        coupled_bit = -1;
        coupled_value = 1'b0;
        aggressor = -1;
        victim = -1;
        if (!$value$plusargs("sram_fault=%s", list))
            return;
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list.substr(i, i) == ",") begin
                entry = list.substr(start, i - 1);
                start = i + 1;
                count = 0;
                foreach (fields[f])
                    fields[f] = "";
                fields[2] = "1";
                for (int j = 0, from = 0; j <= entry.len(); j++) begin
                    if (j == entry.len() || entry.substr(j, j) == ":") begin
                        if (count < 5)
                            fields[count] = entry.substr(from, j - 1);
                        count++;
                        from = j + 1;
                    end
                end
                if (count < 2 || count == 4 || count > 5)
                    $error("+sram_fault entry '%s' has %0d fields, not 2, 3 or 5", entry, count);
                if (count >= 2 && fields[0].len() > 0 && contains(path, fields[0]) && fields[1].atoi() < width) begin
                    if (count == 5) begin
                        coupled_bit = fields[1].atoi();
                        coupled_value = fields[2].atoi() != 0;
                        aggressor = fields[3].atoi();
                        victim = fields[4].atoi();
                        $display("SRAM fault: %s bit %0d of row %0d set to %0d when row %0d changes it the other way",
                                 path, coupled_bit, victim, coupled_value, aggressor);
                    end else begin
                        mask[fields[1].atoi()] = 1'b1;
                        value[fields[1].atoi()] = fields[2].atoi() != 0;
                        $display("SRAM fault: %s bit %0d stuck at %0d", path, fields[1].atoi(), fields[2].atoi() != 0);
                    end
                end
            end
        end
    endfunction

endpackage

// Rising edges of each clock-gate cell, counted by the cell's model, so that the bench sees the gated clocks.
package gate_watch_pkg;

    string where [$];
    longint edges [$];

    function automatic int enrol(input string path);
        where.push_back(path);
        edges.push_back(0);
        return where.size() - 1;
    endfunction

endpackage

// Level of each reset that a reset watch is bound to, so that the bench sees the releases without a path into
// the design.
package reset_watch_pkg;

    string where [$];
    logic level [$];

    function automatic int enrol(input string path);
        where.push_back(path);
        level.push_back(1'bx);
        return where.size() - 1;
    endfunction

endpackage

// One node's ring reset made to fall late, and the core-side control of every node, for the four-state runs'
// check of an update split by the ring reset (tb/ring_reset_skew.sv). Node 0 is the top and node 1 + i is
// partition i.
package ring_skew_pkg;

    bit bound = 1'b0;
    event arm;                  // take node and late_ns
    int node = -1;              // none
    realtime late_ns = 0.0;
    realtime fell [0:4];        // last fall of each node's ring reset
    logic [2:0] requant_shift;
    int coef_writes = 0;
    logic [5:0] coef_address;
    logic [47:0] coef_word;
    logic [3:0] lane_mute;
    int lane_clears [0:3];

endpackage
