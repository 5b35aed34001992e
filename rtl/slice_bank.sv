// ----------------------------------------------------------------------------
// slice_bank.sv   Slice bank, one 256x128 single-port memory
// ----------------------------------------------------------------------------

module slice_bank (
    input  logic                  clk,

    input  logic                  select,
    input  logic                  write_enable,
    input  logic [7:0]            address,
    input  logic [127:0]          write_data,
    output logic [127:0]          read_data
);

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (select),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
