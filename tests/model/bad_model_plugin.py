import os

import model.groupby_model as groupby_model

MUTATION = os.environ.get("BAD_MODEL", "")
real_run_query = groupby_model.run_query
real_encode_record = getattr(groupby_model, "encode_record", None)
real_crc32_key = getattr(groupby_model, "crc32_key", None)
real_crc32c_key = getattr(groupby_model, "crc32c_key", None)
real_having_passes = getattr(groupby_model, "having_passes", None)
real_first_cause = getattr(groupby_model, "first_cause", None)
real_rx_wait_outcome = getattr(groupby_model, "rx_wait_outcome", None)


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value & 0x8000_0000 else value


def run_query(query):
    result = real_run_query(query)
    records = [tuple(record) for record in result.records]
    if MUTATION == "signed_key_order":
        records.sort(key=lambda record: signed32(record[0]))
    elif MUTATION == "sum_32_bit":
        records = [(key, count, signed32(total), low, high) for key, count, total, low, high in records]
    elif MUTATION == "last_record_lost" and records:
        records = records[:-1]
    elif MUTATION == "switch_row_late":
        for part in result.partitions:
            if part.switch_row != 0xFFFF_FFFF:
                part.switch_row += 1
    elif MUTATION == "set_full_unreported":
        for part in result.partitions:
            part.first_set_full = None
    elif MUTATION == "abort_unreported":
        result.status = 0
    elif MUTATION == "partial_run_uncounted":
        result.runs = result.rows_spilled // 4096
    elif MUTATION == "stash_slots_shifted":
        for slots in result.slot_maps:
            for key, slot in slots.items():
                if slot >= 1536:
                    slots[key] = slot + 1
    elif MUTATION == "groups_filtered_lost":
        result.groups_filtered = 0
    elif MUTATION == "having_settings_unreported":
        result.having = (0, 0, 0, 0)
    elif MUTATION == "host_abort_lost_to_tx_wait" and result.status == 1 and query.link_wait \
            and any(tuple(event)[0] == "tx_receiver_dead" for event in query.events):
        result.status = 13
    elif MUTATION == "rx_wait_abort_commits" and result.status == 12 and query.batches:
        result.rows_committed = len(query.batches[0])
    elif MUTATION == "causes_swapped":
        for part in result.partitions:
            part.refused_threshold, part.refused_set_full = part.refused_set_full, part.refused_threshold
    result.records = records
    return result


def egress_batches(records):
    # the key difference runs on across a batch start
    batches, payload, count, previous = [], b"", 0, 0
    for record in records:
        encoded = real_encode_record(record, previous)
        if count and len(payload) + len(encoded) > 1024:
            batches.append((payload, count))
            payload, count = b"", 0
        payload += encoded
        count += 1
        previous = record[0]
    if count:
        batches.append((payload, count))
    return batches


def crc32_key(key):
    return real_crc32_key(key) ^ 0x1


def crc32c_key(key):
    return real_crc32c_key(key) ^ 0x1


def having_passes(record, having):
    enable, field, operator, value = having
    if not enable:
        return True
    subject = record[2] if field else record[1]
    if MUTATION == "having_unsigned":
        subject &= 2**64 - 1
        value &= 2**64 - 1
    elif MUTATION == "having_count_sign_extended" and not field:
        subject = signed32(subject)
    elif MUTATION == "having_operator_off_by_one" and operator == 0:
        operator = 1
    elif MUTATION == "having_difference_sign":
        difference = (subject - value) & (2**64 - 1)
        subject, value = (-1 if difference >> 63 else (1 if difference else 0)), 0
    return real_having_passes((record[0], subject, subject, 0, 0), (enable, 1, operator, value))


def first_cause(causes):
    # the link waits ahead of every other cause
    waits = [cause for cause in causes if cause in (12, 13)]
    return min(waits) if waits else real_first_cause(causes)


def rx_wait_outcome(link_wait, up_first=None, up_last=None):
    # no allowance for the synchronizer
    if link_wait and up_first is not None and up_first <= link_wait <= up_last:
        return "either"
    if link_wait and up_first is not None and up_last < link_wait:
        return "exact"
    return real_rx_wait_outcome(link_wait, up_first, up_last)


groupby_model.run_query = run_query
if MUTATION == "link_wait_cause_order":
    groupby_model.first_cause = first_cause
if MUTATION == "rx_wait_no_allowance":
    groupby_model.rx_wait_outcome = rx_wait_outcome
if MUTATION.startswith("having_") and MUTATION != "having_settings_unreported":
    groupby_model.having_passes = having_passes
if MUTATION == "key_difference_carried":
    groupby_model.egress_batches = egress_batches
if MUTATION == "first_hash_changed":
    groupby_model.crc32_key = crc32_key
if MUTATION == "second_hash_changed":
    groupby_model.crc32c_key = crc32c_key
