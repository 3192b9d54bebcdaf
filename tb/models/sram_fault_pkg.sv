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

    function automatic bit contains(input string text, input string part);
        string whole;
        string piece;
        whole = plain(text);
        piece = plain(part);
        for (int i = 0; i + piece.len() <= whole.len(); i++)
            if (whole.substr(i, i + piece.len() - 1) == piece)
                return 1'b1;
        return 1'b0;
    endfunction

    // +sram_fault=PATH:BIT[:VALUE],... makes data bit BIT of every read stuck at VALUE (1 by default)
    // in each macro whose instance path contains PATH.
    function automatic void lookup(input string path, input int width, output logic [63:0] mask, output logic [63:0] value);
        string list;
        string entry;
        string fields [3];
        int count;
        int start;
        mask = '0;
        value = '0;
        if (!$value$plusargs("sram_fault=%s", list))
            return;
        start = 0;
        for (int i = 0; i <= list.len(); i++) begin
            if (i == list.len() || list.substr(i, i) == ",") begin
                entry = list.substr(start, i - 1);
                start = i + 1;
                count = 0;
                fields[0] = "";
                fields[1] = "";
                fields[2] = "1";
                for (int j = 0, from = 0; j <= entry.len(); j++) begin
                    if (j == entry.len() || entry.substr(j, j) == ":") begin
                        if (count < 3)
                            fields[count] = entry.substr(from, j - 1);
                        count++;
                        from = j + 1;
                    end
                end
                if (count >= 2 && fields[0].len() > 0 && contains(path, fields[0]) && fields[1].atoi() < width) begin
                    mask[fields[1].atoi()] = 1'b1;
                    value[fields[1].atoi()] = fields[2].atoi() != 0;
                    $display("SRAM fault: %s bit %0d stuck at %0d", path, fields[1].atoi(), fields[2].atoi() != 0);
                end
            end
        end
    endfunction

endpackage
