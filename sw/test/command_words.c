#include <stdint.h>
#include <stdio.h>

#include "groupby_registers.h"

static uint32_t command_word(int write, uint32_t address)
{
    uint32_t word = (address << GROUPBY_COMMAND_ADDRESS_SHIFT) & GROUPBY_COMMAND_ADDRESS_MASK;

    if (write)
        word |= (1u << GROUPBY_COMMAND_WRITE_SHIFT) & GROUPBY_COMMAND_WRITE_MASK;
    return word;
}

int main(void)
{
    /* the write and the read of QUERY_ID that the register map case sends first */
    const uint32_t data = 0xA5A55A5Au;

    printf("write QUERY_ID %08x: %08x %08x\n", (unsigned)data,
           (unsigned)command_word(1, GROUPBY_QUERY_ID), (unsigned)data);
    printf("read QUERY_ID: %08x\n", (unsigned)command_word(0, GROUPBY_QUERY_ID));
    return 0;
}
