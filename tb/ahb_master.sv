module ahb_master (
    input  logic        hclk,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic [31:0] hwdata,
    output logic        hready,
    input  logic [31:0] hrdata,
    input  logic        hreadyout,
    input  logic        hresp
);

    localparam real PERIOD_NS = 4.0;
    localparam real DRIVE_NS = 1.0;     // inputs change 1 ns after the edge
    localparam real SAMPLE_NS = 3.5;    // outputs are read 0.5 ns before the next edge
    localparam int  MOST = 64;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] NONSEQ = 2'b10;
    localparam logic [1:0] SEQ = 2'b11;

    // QUEUED TRANSFERS
    int          count = 0;
    logic        request_write [MOST];
    logic [11:0] request_address [MOST];
    logic [31:0] request_data [MOST];
    logic [2:0]  request_size [MOST];
    logic [1:0]  request_trans [MOST];
    logic [2:0]  request_burst [MOST];
    int          request_stall [MOST];     // above 0: a transfer to another slave, stretched this long

    // RESPONSES
    logic        response_error [MOST];
    logic [31:0] response_data [MOST];
    int          response_waits [MOST];    // data-phase cycles before the response, ERROR cycles excluded
    realtime     response_accepted [MOST]; // edge that ends the address phase
    realtime     response_done [MOST];     // edge that ends the data phase

    int          errors = 0;
    bit          holding = 0;              // a data phase is being stretched
    bit          foreign_stall = 0;        // another slave stretches its data phase
    logic [31:0] noise = 32'h1d87_2b41;

    // Only one slave is modelled, so the bus ready is its own unless another slave holds the bus.
    assign hready = hreadyout && !foreign_stall;

    function automatic void protocol_error(string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.3f ns: AHB response: %s", $realtime, text);
        end
    endfunction

    function automatic logic [31:0] next_noise(logic [31:0] value);
        logic [31:0] mixed;
        mixed = value ^ (value << 13);
        mixed = mixed ^ (mixed >> 17);
        mixed = mixed ^ (mixed << 5);
        return mixed;
    endfunction

    // Idle cycles carry random address, direction and select, which the slave must ignore.
    function automatic void drive_idle();
        noise = next_noise(noise);
        hsel = noise[0];
        haddr = noise[27:16] & 12'hFFC;
        htrans = IDLE;
        hwrite = noise[12];
        hsize = 3'd2;
        hburst = 3'd0;
        hprot = noise[19:16];
        hwdata = next_noise(noise);
    endfunction

    initial begin
        drive_idle();
    end

    // QUEUE
    function automatic void clear();
        count = 0;
    endfunction

    function automatic void add(input logic write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                                input logic [2:0] burst = 3'd0);
        if (count < MOST) begin
            request_write[count] = write;
            request_address[count] = address;
            request_data[count] = data;
            request_size[count] = size;
            request_trans[count] = trans;
            request_burst[count] = burst;
            request_stall[count] = 0;
            response_error[count] = 0;
            response_data[count] = 0;
            response_waits[count] = 0;
            count++;
        end else begin
            protocol_error("transfer queue overflow in the testbench");
        end
    endfunction

    // A transfer to another slave, which stretches its data phase for stall cycles. The slave under
    // test sees hsel low and then hready low, and must not take a transfer presented meanwhile.
    function automatic void add_foreign(input int stall);
        add(1'b0, 12'h0, 32'h0);
        request_stall[count - 1] = stall;
    endfunction

    // PIPELINED EXECUTION
    // Address phase of transfer next overlaps the data phase of transfer data, as on a real bus.
    task automatic execute();
        int  next;
        int  data;
        bit  error_cycle;
        bit  ready;
        int  stall_left;
        next = 0;
        data = -1;
        error_cycle = 0;
        stall_left = 0;
        while (next < count || data >= 0) begin
            @(posedge hclk);
            #(DRIVE_NS);
            foreign_stall = data >= 0 && request_stall[data] > 0 && stall_left > 0;
            if (next < count && request_stall[next] > 0) begin
                noise = next_noise(noise);
                hsel = 1'b0;
                haddr = noise[11:0] & 12'hFFC;
                htrans = NONSEQ;
                hwrite = 1'b0;
                hsize = 3'd2;
                hburst = 3'd0;
                hprot = noise[15:12];
            end else if (next < count) begin
                noise = next_noise(noise);
                hsel = 1'b1;
                haddr = request_address[next];
                htrans = request_trans[next];
                hwrite = request_write[next];
                hsize = request_size[next];
                hburst = request_burst[next];
                hprot = noise[3:0];
            end else begin
                drive_idle();
            end
            if (data >= 0 && request_write[data]) begin
                hwdata = request_data[data];
            end else begin
                noise = next_noise(noise);
                hwdata = noise;
            end

            #(SAMPLE_NS - DRIVE_NS);
            ready = hready;
            if (data >= 0 && request_stall[data] > 0) begin
                if (!hreadyout || hresp) begin
                    protocol_error($sformatf("hreadyout %0b hresp %0b while another slave holds the bus", hreadyout, hresp));
                end
                if (stall_left == 0) begin
                    response_done[data] = $realtime + PERIOD_NS - SAMPLE_NS;
                    data = -1;
                end else begin
                    stall_left--;
                end
            end else if (data >= 0) begin
                if (hresp && !hreadyout) begin
                    if (error_cycle) begin
                        protocol_error($sformatf("ERROR first cycle repeated at 0x%03h", request_address[data]));
                    end
                    error_cycle = 1;
                end else if (hresp && hreadyout) begin
                    if (!error_cycle) begin
                        protocol_error($sformatf("one-cycle ERROR at 0x%03h", request_address[data]));
                    end
                    response_error[data] = 1;
                    response_data[data] = hrdata;
                    response_done[data] = $realtime + PERIOD_NS - SAMPLE_NS;
                    error_cycle = 0;
                    data = -1;
                end else if (hreadyout) begin
                    if (error_cycle) begin
                        protocol_error($sformatf("ERROR ended with OKAY at 0x%03h", request_address[data]));
                    end
                    response_error[data] = 0;
                    response_data[data] = hrdata;
                    response_done[data] = $realtime + PERIOD_NS - SAMPLE_NS;
                    error_cycle = 0;
                    data = -1;
                end else begin
                    if (error_cycle) begin
                        protocol_error($sformatf("wait state inside ERROR at 0x%03h", request_address[data]));
                    end
                    response_waits[data]++;
                end
            end else if (!hreadyout || hresp) begin
                protocol_error($sformatf("hreadyout %0b hresp %0b with no transfer in its data phase", hreadyout, hresp));
            end
            holding = data >= 0 && !hreadyout;
            if (next < count && ready) begin
                response_accepted[next] = $realtime + PERIOD_NS - SAMPLE_NS;
                data = next;
                stall_left = request_stall[next];
                next++;
            end
        end
        holding = 0;
        foreign_stall = 0;
    endtask

    // SINGLE TRANSFERS
    task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
        clear();
        add(1'b0, address, 32'h0);
        execute();
        data = response_data[0];
        error = response_error[0];
    endtask

    task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
        clear();
        add(1'b1, address, data);
        execute();
        error = response_error[0];
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge hclk);
            #(DRIVE_NS);
            drive_idle();
            #(SAMPLE_NS - DRIVE_NS);
            if (!hreadyout || hresp) begin
                protocol_error($sformatf("hreadyout %0b hresp %0b on an idle bus", hreadyout, hresp));
            end
        end
    endtask

endmodule
